# HARDENED SLICE VIEWS
# One corner per session, so that each view carries its own corner's clock-to-output. The SDC is the
# flow's, with scan_en free so that every arc exists, and without input drivers (VQM_VIEWS).
set corner $::env(VQM_CORNER)
set ::env(VQM_MACRO_LIBS) [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]
source $::env(VQM_ROOT)/flow/scripts/read_views.tcl
read_db $::env(VQM_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# From the tree on, port budgets count from the propagated clock; a routed database is extracted.
regexp {^(\d)_(\d)?} [file tail $::env(VQM_DB)] -> stage step
set ::clock_tree_built [expr {$stage >= 4}]
source $::env(VQM_ROOT)/flow/vqm_slice/flow.sdc
if {$stage >= 6 || ($stage == 5 && $step ne "1")} {
    # The extraction stays in the database until it is written and read back as SPEF; without that the
    # timer saw no wires, and run 11's views from the routed slice read a clock tree path of 294-509 ps at
    # SS where the extracted slice has 482-638 ps.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef $::env(VQM_VIEWS_DIR)/vqm_slice_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    # Before routing, clock wires are estimated on M5, as the tree was built (pre_cts.tcl); with the
    # platform's clock estimate, views from the tree database read about 150 ps more insertion delay than
    # the routed slice's (run 11).
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# A driving cell on an input would be folded into every arc of the view and hide hold at the top.
set constraints $::env(VQM_VIEWS_DIR)/vqm_slice_$corner.sdc
write_sdc -no_timestamp $constraints
set file [open $constraints]
set written [read $file]
close $file
if {[string first set_driving_cell $written] >= 0} {
    utl::error FLW 950 "The view's SDC sets a driving cell (see $constraints)"
}
if {[llength [all_clocks]] != 1 || ($::clock_tree_built && ![get_property [lindex [all_clocks] 0] is_propagated])} {
    utl::error FLW 951 "The view needs core_clk alone, propagated once the tree is built"
}
report_clock_latency -include_internal_latency > $::env(VQM_VIEWS_DIR)/vqm_slice_$corner.latency.rpt

write_timing_model -library_name vqm_slice_$corner -cell_name vqm_slice $::env(VQM_VIEWS_DIR)/vqm_slice_$corner.lib

# CLOCK TREE PATHS
# The model's clock tree path of core_clk is what the top's tree builder takes as the slice's insertion
# delay. write_timing_model gave 0 and 8117 ps at the slow corner on the run 10 tree (the registers'
# arrivals lay between 457 and 638 ps), and the top's tree then put 37 delay buffers ahead of its
# ctl_clk gate. The values are set here to the least and greatest arrival at a register clock pin.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            dict lappend arrivals $property $value
        }
    }
}
foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    if {![dict exists $arrivals $property]} {
        utl::error FLW 952 "No register clock pin has a $property"
    }
}
# A falling arrival counts from the clock's falling edge, at half the period in the SDC's default waveform.
# Before the tree the clock is ideal and the view carries no insertion delay; the arrivals then read up to
# 3.6 ns behind the clock gates, through their enables.
set falling_edge [expr {[get_property [lindex [all_clocks] 0] period] / 2.0}]
if {!$::clock_tree_built} {
    set arrivals [dict create arrival_min_rise 0 arrival_max_rise 0 \
        arrival_min_fall $falling_edge arrival_max_fall $falling_edge]
}
set tree_path [dict create \
    min_rise [tcl::mathfunc::min {*}[dict get $arrivals arrival_min_rise]] \
    max_rise [tcl::mathfunc::max {*}[dict get $arrivals arrival_max_rise]] \
    min_fall [expr {[tcl::mathfunc::min {*}[dict get $arrivals arrival_min_fall]] - $falling_edge}] \
    max_fall [expr {[tcl::mathfunc::max {*}[dict get $arrivals arrival_max_fall]] - $falling_edge}]]
set model_file $::env(VQM_VIEWS_DIR)/vqm_slice_$corner.lib
set file [open $model_file]
set model [read $file]
close $file
foreach kind {min max} {
    set pattern "(timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]*(\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]*(\"\\);)"
    set rise [format %.5f [dict get $tree_path ${kind}_rise]]
    set fall [format %.5f [dict get $tree_path ${kind}_fall]]
    if {[regsub -all $pattern $model "\\1$rise\\2$fall\\3" model] != 1} {
        utl::error FLW 953 "The model has not exactly one ${kind}_clock_tree_path to set"
    }
}
set file [open $model_file w]
puts -nonewline $file $model
close $file
puts "Clock tree path of core_clk set to $tree_path"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VQM_VIEWS_DIR)/vqm_slice.lef
}
