# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps serve the top's own rows, and M7 runs over the whole block, slices included.
# M8 and M9 carry the bump current as a mesh of VDD and VSS straps 3.125 um apart, eight pairs to the
# 50 um bump pitch, so that each 16 um pad of the checkerboard lands on straps of its own net
# whatever its polarity. M7 stays at one pair in 10.8 um to leave the top's signals most of it.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# The bumps stand on a grid centred on the die (bump_grid.tcl), and the straps keep the same phase to it.
source [file join $::env(VQM_ROOT) flow scripts bump_grid.tcl]
set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set mesh_pitch 6.25
foreach layer {M8 M9} edge [list [$core yMin] [$core xMin]] \
        origin [list [vqm_bump_origin [ord::dbu_to_microns [$die dy]]] [vqm_bump_origin [ord::dbu_to_microns [$die dx]]]] {
    set offset [expr {fmod(10 * $mesh_pitch + $origin + $mesh_pitch / 4 - [ord::dbu_to_microns $edge], $mesh_pitch)}]
    add_pdn_stripe -grid top -layer $layer -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch \
        -offset $offset -starts_with GROUND
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules, so the cuts get an explicit pitch. V6 cuts
# at 0.078 stood 34 nm apart against the 45 nm of V6.S.1-2-3.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice ends its grid on M6 supply pins, which the M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vqm_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# MEMORIES
# Upright, the memories' M4 supply bars run east-west, so M5 straps cross them over the macros and carry
# the current up to M6 and M7. M5 and M6 are twice as dense over them as in the rows, and M7 four times,
# because the staging buffers draw 3 mW each (9 mW in run 14's full-load run, an estimate) from a macro 8.4 um wide:
# at M7's 5.4 um pitch one VDD strap crossed each of them, and they were the worst drop at the top
# (2.369% against 2.1%, run 14). At 2.7 um the pre-route estimate's drop at the staging buffers fell from
# 8.24 to 6.13 mV (make grid-drop-vqm_top). The halo stays below the rows' 1 um, so that the first rail
# beside a memory still meets the straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.8
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}
