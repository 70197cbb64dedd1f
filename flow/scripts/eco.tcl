# ECO ROUND
# Runs under the ORFS environment ('make run') of the ECO variant, on a database of the variant VQM_ECO_FROM.
#   VQM_ECO_STAGE=grt    on the global-routed database (5_1_grt.odb) with the global-route parasitics;
#                        writes this variant's 5_1_grt.odb, from which the stock detailed route follows.
#   VQM_ECO_STAGE=route  on the routed database (6_final.odb) with extracted parasitics; routes the
#                        touched nets around the kept wires of the others (flow/scripts/eco_route.tcl)
#                        and writes this variant's 6_1_fill.odb.
# A routed ECO's route runs pin access and a first pass over the whole level, so edits in several modes or
# corners share one route: VQM_ECO_ROUTE=0 stops after the placement and writes 6_0_edit.odb with the
# names of the new and resized cells (6_0_edit.cells), and a session with VQM_ECO_FROM_STAGE=6_0_edit
# goes on from there and counts those cells as its own.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(VQM_ROOT)/flow/scripts/hold_repair.tcl
set vqm_eco_stage [expr {[info exists ::env(VQM_ECO_STAGE)] ? $::env(VQM_ECO_STAGE) : "route"}]
# VQM_ECO_MODE_SDC names another mode's SDC (absolute path) for a session in that mode, as for the scan shift
# mode's hold; the variant keeps the functional SDC that it came with.
set vqm_eco_sdc $::env(VQM_SDC)
set vqm_eco_from_stage [expr {[env_var_exists_and_non_empty VQM_ECO_FROM_STAGE] ? $::env(VQM_ECO_FROM_STAGE) :
    ($vqm_eco_stage eq "grt" ? "5_1_grt" : "6_final")}]
set vqm_eco_load_sdc ../$::env(VQM_ECO_FROM)/$vqm_eco_from_stage.sdc
if {[env_var_exists_and_non_empty VQM_ECO_MODE_SDC]} {
    set vqm_eco_sdc $::env(VQM_ECO_MODE_SDC)
    if {![file exists $vqm_eco_sdc]} {
        utl::error FLW 993 "No SDC at $vqm_eco_sdc"
    }
    # load_design reads the SDC below the results folder
    set vqm_eco_load_sdc [string repeat ../ [llength [file split $::env(RESULTS_DIR)]]][string trimleft $vqm_eco_sdc /]
}
if {$vqm_eco_stage eq "grt"} {
    load_design ../$::env(VQM_ECO_FROM)/5_1_grt.odb $vqm_eco_load_sdc
    if {![grt::have_routes]} {
        utl::error FLW 976 "No global route in ../$::env(VQM_ECO_FROM)/5_1_grt.odb"
    }
} elseif {$vqm_eco_stage eq "route"} {
    # in another mode's SDC when one is named, since the functional one holds clocks that it does not
    load_design ../$::env(VQM_ECO_FROM)/$vqm_eco_from_stage.odb $vqm_eco_load_sdc
} else {
    utl::error FLW 977 "Unknown ECO stage $vqm_eco_stage"
}
set block [ord::get_db_block]

set ::clock_tree_built 1
source $vqm_eco_sdc
# Hold checks left out of this session only, by capturing clock (VQM_ECO_HOLD_SKIP_TO) or by either clock
# (VQM_ECO_HOLD_SKIP): with both corners loaded at the top, the timer gives the generated ctl_clk the slow
# latency at the fast corner, so a two-corner session repairs hold on core_clk paths and leaves ctl_clk
# to a one-corner session at the fast corner. The SDC written below is the one read, without these.
foreach clock [expr {[info exists ::env(VQM_ECO_HOLD_SKIP)] ? $::env(VQM_ECO_HOLD_SKIP) : {}}] {
    set_false_path -hold -from [get_clocks $clock]
    set_false_path -hold -to [get_clocks $clock]
}
foreach clock [expr {[info exists ::env(VQM_ECO_HOLD_SKIP_TO)] ? $::env(VQM_ECO_HOLD_SKIP_TO) : {}}] {
    set_false_path -hold -to [get_clocks $clock]
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# PARASITICS
# At global route the stored routes; after routing signoff's own extraction when its folder is given, else
# OpenRCX with the platform's rules
if {$vqm_eco_stage eq "grt"} {
    estimate_parasitics -global_routing
}
foreach corner [expr {$vqm_eco_stage eq "grt" ? {} : $::env(CORNERS)}] {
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

# After routing, the repair re-estimates the nets it touches from the resizer's own source. None is set
# there (EST-0027), so a touched net is timed without its wire until the final report extracts it again,
# and the repair under-fixes a little on those nets: the placement estimate stops repair_design under the
# incremental global route (EST-0104), and the global-route estimate made the incremental global route
# route every net again (run 13).

# EDITS
source $::env(VQM_ROOT)/flow/scripts/eco_place.tcl
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
if {$vqm_eco_stage eq "route"} {
    remove_fillers
}
set locked [vqm_eco_lock $block]

# Hold repair can leave a few endpoints, such as a scan input whose driver also feeds setup-critical
# logic (run 11: 2 to 4 of them in the slice). A delay cell on the endpoint's own pin, one at a time, up to
# four a pin, mends them without touching the driver's other loads. Only endpoints that still miss hold
# are taken (not those inside the repair's margin), and only where the pin's setup slack can carry the
# cell's delay (VQM_HOLD_PIN_SETUP_ROOM, ps; an HB1 adds about 40 ps at SS).
#
# A session at one corner sees only that corner's setup slack. At the top, where the fast corner's hold
# is repaired in a session of its own (VQM_ECO_CORNERS=fast), VQM_HOLD_PIN_SETUP_FILE names the setup
# slacks that the slow corner's session wrote (step setupdump), and a pin takes a cell only while its
# slow-corner slack less VQM_HOLD_PIN_SLOW_DELAY (ps, an HB1's delay at SS with some margin) for every cell
# put on it here still leaves VQM_HOLD_PIN_SETUP_ROOM: a one-corner fast session without it put 12 cells
# on pins that then missed setup at SS by 73.1 ps (run 13).
proc vqm_eco_read_cells {file} {
    if {![file exists $file]} {
        utl::error FLW 943 "No list of edited cells at $file"
    }
    set names {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(#.*)?$} $line]} {
            lappend names [string trim $line]
        }
    }
    close $channel
    return $names
}

proc vqm_read_setup_file {file} {
    set slacks {}
    set channel [open $file r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        # by pattern, not as a list, since pin names may carry backslashes
        if {![regexp {^(\S+) +(\S+)$} $line -> pin slack] || ![string is double -strict $slack]} {
            close $channel
            utl::error FLW 978 "$file line $number: expected a pin and a slack: $line"
        }
        dict set slacks $pin $slack
    }
    close $channel
    if {[dict size $slacks] == 0} {
        utl::error FLW 979 "$file holds no setup slack"
    }
    return $slacks
}

proc vqm_setup_dump {} {
    set file $::env(RESULTS_DIR)/setup_slack.txt
    set channel [open $file w]
    puts $channel "# Setup slack (ps) of every timed endpoint pin, written by eco.tcl (step setupdump)"
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            puts $channel "[get_full_name $pin] [format %.1f [get_property $path slack]]"
            incr count
        }
    }
    close $channel
    puts "ECO: setup slack of $count endpoints written to $file"
}

proc vqm_hold_pins {} {
    set room [expr {[info exists ::env(VQM_HOLD_PIN_SETUP_ROOM)] ? $::env(VQM_HOLD_PIN_SETUP_ROOM) : 60}]
    # VQM_HOLD_PIN_CELL and VQM_HOLD_PIN_ROUNDS (cells a pin) for misses larger than four HB1s mend
    set cell_name [expr {[env_var_exists_and_non_empty VQM_HOLD_PIN_CELL] ? $::env(VQM_HOLD_PIN_CELL) : "HB1xp67_ASAP7_75t_R"}]
    set cell [lindex [get_lib_cells $cell_name] 0]
    if {$cell eq ""} {
        utl::error FLW 994 "No delay cell $cell_name"
    }
    set rounds [expr {[env_var_exists_and_non_empty VQM_HOLD_PIN_ROUNDS] ? $::env(VQM_HOLD_PIN_ROUNDS) : 4}]
    set other {}
    if {[env_var_exists_and_non_empty VQM_HOLD_PIN_SETUP_FILE]} {
        set other [vqm_read_setup_file $::env(VQM_HOLD_PIN_SETUP_FILE)]
        set other_delay [expr {[env_var_exists_and_non_empty VQM_HOLD_PIN_SLOW_DELAY] ? $::env(VQM_HOLD_PIN_SLOW_DELAY) : 50}]
    }
    set on_pin {}
    set added 0
    set refused {}
    for {set round 0} {$round < $rounds} {incr round} {
        # Endpoints first: a timing query in between would free the path ends still to be read.
        set ends {}
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {![get_property $pin is_port]} {
                dict set ends [get_full_name $pin] [get_property $path slack]
            }
        }
        set pins {}
        dict for {name slack} $ends {
            set setup [get_property [get_pins $name] slack_max]
            if {[dict exists $other $name]} {
                set cells [expr {[dict exists $on_pin $name] ? [dict get $on_pin $name] : 0}]
                set slow [expr {[dict get $other $name] - ($cells + 1) * $other_delay}]
                if {$setup eq "" || $slow < $setup} {
                    set setup $slow
                }
            }
            if {$setup ne "" && $setup < $room} {
                dict set refused $name $setup
            } else {
                dict set pins $name $slack
                dict incr on_pin $name
            }
        }
        if {[dict size $pins] == 0} {
            break
        }
        dict for {name slack} $pins {
            # by the timer's pin, since the database escapes the brackets in instance names
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            if {$iterm eq "NULL" || $iterm eq ""} {
                utl::error FLW 972 "Hold endpoint $name has no instance pin in the database"
            }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_hold_${round}_$added
            incr added
        }
    }
    dict for {name setup} $refused {
        utl::warn FLW 973 "Hold endpoint $name left: setup slack [format %.1f $setup] ps"
    }
    puts "ECO: $added delay cells on hold endpoints' own pins, [dict size $refused] endpoints left for setup"
}

# SLEW BY DRIVE STRENGTH
# On a routed level repair_design finds the slew misses of the extracted wires but mends none of them, since
# it times the nets that it would change without their wires (EST-0027). The driver of each pin over its
# slew limit is swapped for the next stronger cell of the same function and threshold voltage, up to
# three times while the pin still misses.
proc vqm_slew_upsize {} {
    set swapped 0
    for {set round 0} {$round < 3} {incr round} {
        set expected [sta::max_slew_violation_count]
        if {$expected == 0} {
            break
        }
        set report ""
        tee -variable report {report_check_types -max_slew -violators -format end}
        set pins {}
        foreach line [split $report \n] {
            if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
                lappend pins $pin
            }
        }
        if {[llength $pins] != $expected} {
            utl::error FLW 948 "Slew report gave [llength $pins] pins where the timer counts $expected"
        }
        set changed 0
        foreach name $pins {
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {![regexp {^(.*)x(\d+)(p\d+)?(_ASAP7_75t_[A-Z]+)$} $master -> stem whole fraction vt]} {
                continue
            }
            set strength [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
            set best ""
            set best_strength 1e9
            set own [lindex [get_lib_cells */$master] 0]
            foreach cell [get_lib_cells */${stem}x*$vt] {
                if {![sta::equiv_cells $own $cell]} {
                    continue
                }
                set cell_name [get_name $cell]
                if {![regexp {x(\d+)(p\d+)?(_ASAP7_75t_[A-Z]+)$} $cell_name -> w f v] || $v ne $vt} {
                    continue
                }
                set barred 0
                foreach pattern $::env(DONT_USE_CELLS) {
                    if {[string match $pattern $cell_name]} {
                        set barred 1
                    }
                }
                if {$barred} {
                    continue
                }
                set s [expr {$w + ($f eq "" ? 0 : "0.[string range $f 1 end]")}]
                if {$s > $strength && $s < $best_strength} {
                    set best $cell_name
                    set best_strength $s
                }
            }
            if {$best ne ""} {
                replace_cell $inst $best
                puts "ECO: [get_full_name $inst] $master -> $best for the slew at $name"
                incr changed
            }
        }
        incr swapped $changed
        if {$changed == 0} {
            break
        }
    }
    puts "ECO: $swapped drivers swapped for slew, [sta::max_slew_violation_count] slew misses left"
}

# REGISTERS THAT SYNTHESIS MERGED (step splitreg)
source $::env(VQM_ROOT)/flow/scripts/split_register.tcl

# ROOM FOR THE ROUTER WHERE ITS MARKERS STAY
# A detailed route that keeps its markers in one small region gets room there before it runs again. In the
# slice of run 27 the router left 134 of its 138 markers after ten passes within 4.6 x 2.9 um, where clock
# tree synthesis had put 32 BUFx12 tree buffers beside 14 clock gates and their registers, and the last
# passes spent their time on that one region. The cells that touch a box of VQM_ECO_SPREAD (x0 y0 x1 y1,
# um, several boxes one after another) take VQM_ECO_SPREAD_PAD sites of padding on each side, and every cell
# within VQM_ECO_SPREAD_MARGIN um of a box is legalized with them, so that the padded cells move apart into
# the space around the box. Only global-routed databases: the moved cells' nets are routed again by the
# incremental global route.
set vqm_eco_unlock {}
proc vqm_spread {} {
    global block vqm_eco_unlock vqm_eco_stage
    if {$vqm_eco_stage ne "grt"} {
        utl::error FLW 949 "Step spread serves the global-routed stage only"
    }
    set boxes $::env(VQM_ECO_SPREAD)
    if {[llength $boxes] == 0 || [llength $boxes] % 4 != 0} {
        utl::error FLW 950 "VQM_ECO_SPREAD must hold x0 y0 x1 y1 (um) for each box, not '$boxes'"
    }
    set pad [expr {[env_var_exists_and_non_empty VQM_ECO_SPREAD_PAD] ? $::env(VQM_ECO_SPREAD_PAD) : 2}]
    set margin [expr {[env_var_exists_and_non_empty VQM_ECO_SPREAD_MARGIN] ? $::env(VQM_ECO_SPREAD_MARGIN) : 2.0}]
    set dbu [$block getDbUnitsPerMicron]
    set padded {}
    foreach {x0 y0 x1 y1} $boxes {
        set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        set m [expr {round($margin * $dbu)}]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "LOCKED"
                || [string match TAPCELL* [$master getName]]} {
                continue
            }
            set b [$inst getBBox]
            lassign $box bx0 by0 bx1 by1
            if {[$b xMax] > $bx0 - $m && [$b xMin] < $bx1 + $m && [$b yMax] > $by0 - $m && [$b yMin] < $by1 + $m} {
                lappend vqm_eco_unlock [$inst getName]
                if {[$b xMax] > $bx0 && [$b xMin] < $bx1 && [$b yMax] > $by0 && [$b yMin] < $by1} {
                    lappend padded $inst
                }
            }
        }
    }
    if {[llength $padded] == 0} {
        utl::error FLW 951 "No cell touches the boxes of VQM_ECO_SPREAD ($boxes)"
    }
    # the placer's own command (set_placement_padding -instances takes timer instances, these are database ones)
    foreach inst $padded {
        dpl::set_padding_inst $inst $pad $pad
    }
    puts "ECO: [llength $padded] cells padded by $pad sites, [llength [lsort -unique $vqm_eco_unlock]] cells legalized around them"
}

# USEFUL SKEW AT LATE-CAPTURE REGISTERS
# A register that misses setup while the paths it launches have room, and whose D pin has hold slack to
# spare, is clocked later by tree buffers at its own clock pin. In the slice the enq_ring pins reach 160
# free registers of the ring state before any register (-107.6 ps at global route, run 18), while those
# registers' own paths keep 476 ps or more and their D pins 34 to 108 ps of hold. A buffer costs about
# 25 ps at SS and 13.5 ps at FF; the D pin keeps HOLD_SLACK_MARGIN of hold and the launched paths 25 ps
# of setup beyond the added delay, and a pin takes at most 6 buffers.
proc vqm_useful_skew {} {
    set cell [lindex $::env(CTS_BUF_LIST) 0]
    set slow_step 25.0
    set fast_step 13.5
    set groups [dict create]
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            lappend ends [get_full_name $pin] [get_property $path slack]
        }
    }
    foreach {name setup} $ends {
        set pin [get_pins $name]
        set register [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name==CLK"]
        set output [get_pins -quiet -of_objects $register -filter "direction==output"]
        if {[llength $clock_pin] != 1 || [llength $output] != 1} {
            continue
        }
        set hold [get_property $pin slack_min]
        set launch [get_property $output slack_max]
        if {$hold eq "" || $launch eq ""} {
            continue
        }
        set need [expr {int(ceil(-$setup / $slow_step))}]
        set by_hold [expr {int(floor(($hold - $::env(HOLD_SLACK_MARGIN)) / $fast_step))}]
        set by_launch [expr {int(floor(($launch - 25.0) / $slow_step))}]
        set count [expr {min($need, $by_hold, $by_launch, 6)}]
        if {$count < 1} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend groups [list $net $count] [get_full_name $clock_pin]
    }
    set added 0
    set registers 0
    dict for {key pins} $groups {
        lassign $key net count
        incr registers [llength $pins]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name clkskew -net_name clkskew
            incr added
        }
    }
    puts "ECO: $registers registers clocked later by $added tree buffers in [dict size $groups] groups"
}

# USEFUL SKEW AT THE SLICES' CLOCK PINS (top)
# The tree builder balances the top's registers to each slice's largest internal clock latency (its
# max_clock_tree_path, the fall edge), so the top's registers run later than most of a slice's own: on
# run 12's routed top at SS the slices' clock pins were reached at 212-239 ps and the top's registers at a
# median of 942 ps, paths into the slices missed setup by 85-154 ps while paths out of them had 80-257 ps
# to spare, and hold into them 177-204 ps. Each slice's clock pin is delayed by half the difference of
# its two setup slacks, by at most half its hold slack into it (the fast corner has about half the
# margin and 0.6 of the buffers' delay), in tree buffers at the pin.
proc vqm_worst_slack {delay args} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc vqm_slice_skew {} {
    set buffer [lindex [get_lib_cells [lindex $::env(CTS_BUF_LIST) 0]] 0]
    set step 10.0 ;# ps, below one tree buffer's delay at SS
    set total 0
    foreach slice [get_cells -filter "ref_name==vqm_slice" *] {
        set ins {}
        set outs {}
        set clock_pin ""
        foreach pin [get_pins -of_objects $slice] {
            if {[get_property $pin lib_pin_name] eq $::env(VQM_SLICE_CLOCK_PIN)} {
                set clock_pin $pin
            } elseif {[get_property $pin direction] eq "input"} {
                lappend ins $pin
            } elseif {[get_property $pin direction] eq "output"} {
                lappend outs $pin
            }
        }
        if {$clock_pin eq "" || $ins eq "" || $outs eq ""} {
            utl::error FLW 974 "Slice [get_full_name $slice] has no clock pin, inputs or outputs"
        }
        set in_setup [vqm_worst_slack max -to $ins]
        set in_hold [vqm_worst_slack min -to $ins]
        set out_setup [vqm_worst_slack max -through $outs]
        set shift [expr {min(($out_setup - $in_setup) / 2.0, $in_hold / 2.0)}]
        set start [get_property $clock_pin arrival_max_rise]
        set count 0
        while {$shift > $step && [get_property $clock_pin arrival_max_rise] - $start < $shift - $step / 2 && $count < 16} {
            insert_buffer -buffer_cell $buffer -load_pins $clock_pin -buffer_name eco_skew -net_name eco_skew
            incr count
        }
        utl::info FLW 975 [format "%s: setup into %.1f, out of %.1f, hold into %.1f ps; clock pin %+.1f ps with %d buffers" \
            [get_full_name $slice] $in_setup $out_setup $in_hold \
            [expr {[get_property $clock_pin arrival_max_rise] - $start}] $count]
        incr total $count
    }
    puts "ECO: $total buffers at the slices' clock pins"
}

# The legalizer is set up as in the stock flow (padding, one pass over the locked cells) before the
# resizer asks it for the new buffers' places; without it insert_buffer stopped OpenROAD with SIGFPE in
# Opendp::pointOffMacro under the global-route parasitics (run 13).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# At global route the resizer keeps the routes of what it touches up to date itself, and only the
# legalization runs inside the incremental global route, as in the stock flow's repair after global route.
if {$vqm_eco_stage eq "route"} {
    global_route -start_incremental
    # Cells that an earlier edit-only session added or resized count as this session's: they leave the
    # list of cells as they were, and their pins are connected again so that the incremental global
    # route takes their nets.
    set vqm_eco_carried {}
    if {$vqm_eco_from_stage eq "6_0_edit"} {
        set vqm_eco_carried [vqm_eco_read_cells $::env(RESULTS_DIR)/../$::env(VQM_ECO_FROM)/6_0_edit.cells]
        foreach name $vqm_eco_carried {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 944 "Cell $name of the earlier edit is not in the database"
            }
            dict unset before $name
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                if {[llength [$net getGuides]] > 0} {
                    $iterm disconnect
                    $iterm connect $net
                    continue
                }
                # A net that the earlier session made has no global route and is unknown to this session's
                # incremental global route, which takes only nets made or changed after its start: it is
                # made again under its own name.
                set net_name [$net getName]
                set sig_type [$net getSigType]
                set iterms [$net getITerms]
                set bterms [$net getBTerms]
                foreach other $iterms { $other disconnect }
                foreach bterm $bterms { $bterm disconnect }
                odb::dbNet_destroy $net
                set net [odb::dbNet_create $block $net_name]
                $net setSigType $sig_type
                foreach other $iterms { $other connect $net }
                foreach bterm $bterms { $bterm connect $net }
            }
        }
        utl::info FLW 945 "[llength $vqm_eco_carried] cells of the earlier edit carried into this session"
    }
}
foreach step $::env(VQM_ECO_STEPS) {
    switch $step {
        design { repair_design_helper }
        hold { vqm_repair_hold }
        holdpins { vqm_hold_pins }
        setupdump {}
        sliceskew { vqm_slice_skew }
        slewsize { vqm_slew_upsize }
        spread { vqm_spread }
        splitreg { vqm_split_register }
        skew { vqm_useful_skew }
        setup { repair_timing_helper -setup }
        default { utl::error FLW 970 "Unknown ECO step $step" }
    }
}
if {$vqm_eco_stage eq "grt"} {
    global_route -start_incremental
}
vqm_eco_legalize $before $locked $vqm_eco_unlock
if {$vqm_eco_stage eq "grt"} {
    # VQM_ECO_ALLOW_CONGESTION reads the repair's timing on a placement that does not route globally
    # without overflow (run 19); such a database is not for detailed routing.
    set congestion [expr {[env_var_equals VQM_ECO_ALLOW_CONGESTION 1] ? "-allow_congestion" : ""}]
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$congestion
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            incr added
        }
    }
    puts "ECO: $added cells added"
    global_connect
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    # after the legalization and the routes' update, for the next corner's session
    if {"setupdump" in $::env(VQM_ECO_STEPS)} {
        vqm_setup_dump
    }
    write_db $::env(RESULTS_DIR)/5_1_grt.odb
    file copy -force $::env(RESULTS_DIR)/../$::env(VQM_ECO_FROM)/5_1_grt.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
    write_guides $::env(RESULTS_DIR)/route.guide
    exit
}

if {[env_var_equals VQM_ECO_ROUTE 0]} {
    if {$vqm_eco_stage ne "route"} {
        utl::error FLW 946 "VQM_ECO_ROUTE=0 serves the routed stage only"
    }
    set cells [open $::env(RESULTS_DIR)/6_0_edit.cells w]
    puts $cells "# New and resized cells of the edit-only ECO sessions that lead to this database (eco.tcl)"
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            puts $cells $name
            incr count
        }
    }
    close $cells
    puts "ECO: $count new or resized cells written to 6_0_edit.cells; the route follows in a later session"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    if {"setupdump" in $::env(VQM_ECO_STEPS)} {
        vqm_setup_dump
    }
    write_db $::env(RESULTS_DIR)/6_0_edit.odb
    file copy -force $::env(RESULTS_DIR)/../$::env(VQM_ECO_FROM)/$vqm_eco_from_stage.sdc $::env(RESULTS_DIR)/6_0_edit.sdc
    exit
}
source $::env(VQM_ROOT)/flow/scripts/eco_route.tcl
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$::env(VQM_ECO_FROM)/$vqm_eco_from_stage.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
