# ECO ROUND ON THE ROUTED DATABASE
# Runs under the ORFS environment ('make run') of the ECO variant: the routed database of the variant
# VQM_ECO_FROM is repaired with the sign-off parasitics and written as this variant's 6_1_fill.odb, from
# which the stock final report and GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(VQM_ECO_FROM)/6_final.odb ../$::env(VQM_ECO_FROM)/6_final.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(VQM_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# PARASITICS
# signoff's own extraction when its folder is given, else OpenRCX with the platform's rules
foreach corner $::env(CORNERS) {
    if {[env_var_exists_and_non_empty VQM_ECO_SPEF_DIR]} {
        set spef $::env(VQM_ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
        if {![file exists $spef]} {
            utl::error FLW 971 "No sign-off parasitics at $spef"
        }
        read_spef -corner $corner $spef
        continue
    }
    if {![info exists extracted]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set extracted $::env(RESULTS_DIR)/eco_before.spef
        write_spef $extracted
    }
    read_spef -corner $corner $extracted
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

# EDITS
# Existing cells are locked so that legalization moves only new and resized ones.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Hold repair can leave a few endpoints, such as a scan input whose driver also feeds setup-critical
# logic (run 11: 2 to 4 of them in the slice). A delay cell on the endpoint's own pin, one at a time, up to
# four a pin, mends them without touching the driver's other loads.
proc vqm_hold_pins {} {
    set margin $::env(HOLD_SLACK_MARGIN)
    set cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_R] 0]
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} {
                continue
            }
            dict set pins [get_full_name $pin] [get_property $path slack]
        }
        if {[dict size $pins] == 0} {
            break
        }
        dict for {name slack} $pins {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} {
                utl::warn FLW 972 "Hold endpoint $name is not an instance pin"
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set net [get_nets -of_objects [get_pins $name]]
            insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_hold_${round}_$added
            incr added
        }
    }
    puts "ECO: $added delay cells on hold endpoints' own pins"
}

global_route -start_incremental
foreach step $::env(VQM_ECO_STEPS) {
    switch $step {
        design { repair_design_helper }
        hold { repair_timing_helper -hold }
        holdpins { vqm_hold_pins }
        setup { repair_timing_helper -setup }
        default { utl::error FLW 970 "Unknown ECO step $step" }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on new or resized cells lose their wires, so the router takes them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

# ROUTING, ANTENNAS AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
