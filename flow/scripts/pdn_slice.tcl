# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the slice's supply pins for the top.
# The M5 pairs stand 2.7 um apart. Most of the static drop is in the 18 nm rails between two M5 straps,
# worst beside the clock buffer clusters, and at 5.4 um the routed slice read 0.483% against 0.3% (run 24).
# The offset puts a pair 0.1 to 0.2 um inside either end of the rows between the bank columns (19.3 and
# 95.6 um), where the balancing buffers of the bank clocks stand. With the first pair at 0.3 um the east
# rows ended 2.3 um past their last pair.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.32
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# TOP VDD STRAP
# The pairs start with VSS. Where the top pair's VDD strap would fall outside the core, the last VDD
# strap stands 5 um below the top rows, and they draw their current down the M5 straps. One more VDD
# strap then goes 0.325 um below the top VSS strap.
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set top_vss [expr {0.513 + floor(($core_height - 0.513) / 5.4) * 5.4}]
if {$top_vss + 0.384 > $core_height} {
    add_pdn_stripe -grid slice -layer M6 -width 0.288 -pitch 5.4 -offset [expr {$top_vss - 0.613}] \
        -nets VDD -number_of_straps 1 -starts_with POWER
}

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# BANK GRID
# M5 straps of the banks' own cross their M4 bars at half the rows' pitch, 12 pairs a bank, and
# reach up to the rows' M6 straps, which pass over the banks. The bank grid has no M6: straps of its own
# there cut the rows' M6 at the halo and left the banks and their straps unconnected (run 12). The offset
# keeps the outer pairs 0.78 um clear of both bank edges in either orientation, so the signal pin edge
# has none. The halo is 0.3 um above and below, less than the 0.54 um between the banks of a column:
# with 1 um each bank's halo cut the straps of the other, and the bars next to the gap had no via.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 0.3 1.0 0.3}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.839
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
