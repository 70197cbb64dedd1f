# The rows' M5 pairs every 2.7 um and one more VDD strap at the top, the slice grid of runs 24 and 25
# (about 0.2% static drop, 96 ps of setup at global route); for a copy of flow/scripts/pdn_slice.tcl given
# as PDN_TCL.
s/-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3/-layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.32/
/^add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513$/a\
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]\
set top_vss [expr {0.513 + floor(($core_height - 0.513) / 5.4) * 5.4}]\
if {$top_vss + 0.384 > $core_height} {\
    add_pdn_stripe -grid slice -layer M6 -width 0.288 -pitch 5.4 -offset [expr {$top_vss - 0.613}] \\\
        -nets VDD -number_of_straps 1 -starts_with POWER\
}
