# PLACED NETLIST AND ESTIMATED PARASITICS
# Stands in for a final netlist and its SPEF before routing: the database's netlist and the parasitics
# that estimate_parasitics gives from its global routes, or from placement before global routing.
source $::env(VQM_ROOT)/flow/scripts/power_libraries.tcl
read_db $::env(VQM_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set source [expr {[string match 5_1_* [file tail $::env(VQM_DB)]] ? "-global_routing" : "-placement"}]
estimate_parasitics $source -spef_file $::env(VQM_SPEF)
write_verilog $::env(VQM_NETLIST)
