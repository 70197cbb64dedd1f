# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the slice's supply pins for the top.
# The M5 pairs stand 5.4 um apart. Most of the static drop is in the 18 nm rails between two M5 straps,
# worst beside the clock buffer clusters: the routed slice read 0.483% against 0.3% (run 24, vqm_slice:ir).
# Pairs every 2.7 um with one more VDD strap at the top (tests/cases/pdn_slice_m5_2p7.sed) bring that to
# about 0.2%, but double the placer's routability inflation and cost the same netlist 96 ps of setup at
# global route (run 25), so the slice is laid out on this grid and the drop stays open.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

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
