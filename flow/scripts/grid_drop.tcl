# GRID DROP BEFORE ROUTING
# Static drop of a level's grid at full load. The top is fed by bumps on a 50 um checkerboard (VDD
# where the row and column indices add up to an even number), each bump a 16 um source square across
# its pad on M9. A slice is fed at its M6 pins, in squares as wide as the top's M7 straps at their
# pitch.
#
# The bumps stand on a grid centred on the die (bump_grid.tcl).
#
# The top's full load is an estimate of 199 mW at the typical corner, 284 mA on each rail at 0.70 V:
#   slices          4 x 45 mW   placed power at 20% input activity with every clock gate open (30 mW)
#                               plus the four banks at their specified 3.5 mW, rounded up from 44 mW
#   descriptor RAM  5 mW        specified power
#   staging buffers 2 x 3 mW    specified power
#   top logic       8 mW        scaled from the slice's placed power by cell count
# A slice alone draws its cells' power under that activity, plus its banks.
# Activity from the bench replaces these figures once the levels are placed and simulated.
set level [expr {[info exists ::env(VQM_LEVEL)] ? $::env(VQM_LEVEL) : "vqm_top"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ::env(VQM_CORNER) typical
if {$level eq "vqm_slice"} {
    set ::env(VQM_MACRO_LIBS) [list $lib_dir/fakeram_256x64.lib]
} else {
    set ::env(VQM_MACRO_LIBS) [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeregfile_128x64.lib \
        $::env(VQM_ROOT)/build/vqm_slice/views/vqm_slice_slow.lib]
}
source $::env(VQM_ROOT)/flow/scripts/read_views.tcl
read_db $::env(VQM_DB)
# Repair buffers of an older placement can still be off the supply nets.
global_connect

# CONNECTIVITY
# Checked on the grid as built, before the macros' pins are copied below. An instance that the grid does
# not reach would stand at the supply in the analysis and hide its own drop.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        utl::error FLW 987 "check_power_grid $net: $message"
    }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform gives M8 and M9 no resistance. Sign-off takes 0.01 (0.4 ohm a square), a little above
# the extraction rules' 8.4e-3 and 8.9e-3, so the grid is judged at that.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

# FULL-LOAD POWER, mW
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$level eq "vqm_slice"} {
    set macro_mw [dict create fakeram_256x64 3.5]
    set expected_macros 4
    set logic_mw $::env(VQM_SLICE_CELL_MW)
} else {
    set macro_mw [dict create fakeram7_2048x39 5.0 fakeregfile_128x64 3.0 vqm_slice $::env(VQM_SLICE_MW)]
    set expected_macros 7
    set logic_mw $::env(VQM_TOP_LOGIC_MW)
}
set macros {}
set taps {}
set cells {}
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        lappend macros $inst
    } elseif {[string match TAPCELL* $master]} {
        lappend taps $inst
    } elseif {![[$inst getMaster] isBlock]} {
        lappend cells $inst
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}
set cells_placed [expr {$level eq "vqm_slice" && 2 * $placed > [llength $cells]}]
if {!$cells_placed} {
    # Tie cells that the floorplan dropped beside their loads are not legal yet and draw nothing:
    # this session, which writes no database, leaves every cell out of the grid.
    foreach inst $cells {
        $inst setPlacementStatus NONE
    }
}
if {[llength $macros] != $expected_macros || [llength $taps] == 0} {
    utl::error FLW 981 "Expected $expected_macros macros and the tap cells in $level, found [llength $macros] macros and [llength $taps] taps"
}

# MACRO LOADS
# analyze_power_grid joins every supply pin of an instance to one node through 1 mOhm links and draws
# the whole current there, so a macro would act as a perfect conductor between its pins and take its
# current wherever the grid is stiffest. Instead each macro's supply pins are copied onto their nets
# as plain wires, the macro is cut from its supply nets, and its current is drawn by load cells
# spread evenly along the copied pins, one every 5.4 um (the pitch at which the slice's M5 straps
# feed its M6 pins). The loads within a macro are not joined to each other except through the pins
# themselves, which leaves out the macro's own lower grid and errs on the high side.
# In the slice the loads stand 1.08 um apart, well inside the bank grid's strap pitch, so that the drop
# along the banks' M4 bars between two straps is seen.

# The load cells' library is written for this session only and read like any other LEF, so that
# timing knows the new masters.
set load_size 0.024
set lef [open $::env(VQM_REPORT).loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
foreach net {VDD VSS} use {POWER GROUND} {
    foreach layer_name {M4 M6} {
        puts $lef "MACRO vqm_grid_load_${net}_$layer_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $load_size BY $load_size ;"
        puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer_name ;\n        RECT 0 0 $load_size $load_size ;\n    END\n  END $net"
        puts $lef "END vqm_grid_load_${net}_$layer_name\n"
    }
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $::env(VQM_REPORT).loads.lef

set load_size [expr {round($load_size * $dbu)}]
set load_pitch [expr {round(($level eq "vqm_slice" ? 1.08 : 5.4) * $dbu)}]
set load_group {}
set load_inst {}
set load_count 0
set net_loads [dict create VDD 0 VSS 0]
set macro_total 0.0
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set mw [dict get $macro_mw $master]
    set macro_total [expr {$macro_total + $mw}]
    foreach net {VDD VSS} {
        set iterm [$inst findITerm $net]
        set net_db [$block findNet $net]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net_db} {
            utl::error FLW 982 "[$inst getName] has no $net pin on the $net net"
        }
        set wire [odb::dbSWire_create $net_db ROUTED]
        set points {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            set x0 [$rect xMin]
            set y0 [$rect yMin]
            set x1 [$rect xMax]
            set y1 [$rect yMax]
            odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
            set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
            set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
            set count [expr {max(1, round(double($length) / $load_pitch))}]
            for {set index 0} {$index < $count} {incr index} {
                set along [expr {round(($index + 0.5) * $length / $count)}]
                if {$horizontal} {
                    lappend points [$layer getName] [expr {$x0 + $along}] [expr {($y0 + $y1) / 2}]
                } else {
                    lappend points [$layer getName] [expr {($x0 + $x1) / 2}] [expr {$y0 + $along}]
                }
            }
        }
        $iterm disconnect
        if {[llength $points] == 0} {
            utl::error FLW 983 "[$inst getName] has no $net pin shapes"
        }
        set load_mw [expr {$mw / ([llength $points] / 3.0)}]
        foreach {layer_name x y} $points {
            set load_master [$db findMaster vqm_grid_load_${net}_$layer_name]
            if {$load_master eq "NULL"} {
                utl::error FLW 984 "No load cell for $net on $layer_name"
            }
            set load [odb::dbInst_create $block $load_master grid_load_$load_count]
            $load setLocation [expr {$x - $load_size / 2}] [expr {$y - $load_size / 2}]
            $load setPlacementStatus FIRM
            [$load findITerm $net] connect $net_db
            set_pdnsim_inst_power -inst grid_load_$load_count -power [expr {$load_mw * 1e-3}]
            dict set load_group grid_load_$load_count $master
            dict set load_inst grid_load_$load_count [$inst getName]
            dict incr net_loads $net
            incr load_count
        }
    }
}

# CELLS
# At the top the logic is not placed yet, so its share is drawn by the tap cells, spread evenly over the
# rows. On a slice floorplan most tap cells are end caps at the rows' ends, beside the banks' halos, so
# extra tap cells are put down every 2.16 um along every row instead, each drawing an equal share. In a
# placed slice the clock tree draws its own power from timing with every gate open, and the other cells
# share the rest of the logic's full load in proportion to their power from timing. At 20% input
# activity that logic alone reads 122 mW on run 20's slice, where its full-load run gives 13 mW.
if {$cells_placed} {
    source $::env(VQM_SDC)
    estimate_parasitics -placement
    set_power_activity -input -activity 0.2 -duty 0.5
    set_power_activity -pins [get_pins -hierarchical */ENA] -activity 0 -duty 1.0
    set clock_w 0.0
    set other_w 0.0
    set cell_power {}
    foreach sta_inst [get_cells -hierarchical *] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [dict exists $load_group [$inst getName]]} {
            continue
        }
        set watts [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
        set in_tree 0
        foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set in_tree 1
                break
            }
        }
        if {$in_tree} {
            set clock_w [expr {$clock_w + $watts}]
        } else {
            set other_w [expr {$other_w + $watts}]
        }
        lappend cell_power $inst $watts $in_tree
    }
    set cell_mw $logic_mw
    set scale [expr {($cell_mw * 1e-3 - $clock_w) / $other_w}]
    if {$scale <= 0} {
        utl::error FLW 967 [format "The clock tree alone draws %.1f mW, over the logic's %.1f mW" [expr {$clock_w * 1e3}] $cell_mw]
    }
    # analyze_power_grid adds a power given with set_pdnsim_inst_power to the cell's own power from
    # timing, so each cell is given the difference.
    foreach {inst watts in_tree} $cell_power {
        if {!$in_tree} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {($scale - 1.0) * $watts}]
        }
    }
    set cell_note [format "%d placed cells at %.1f mW, clock tree %.1f mW" $placed $cell_mw [expr {$clock_w * 1e3}]]
} elseif {$level eq "vqm_slice"} {
    set row_master [$db findMaster TAPCELL_ASAP7_75t_R]
    set row_pitch [expr {round(2.16 * $dbu)}]
    set row_loads {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set x [expr {[$box xMin] + $row_pitch / 2}]} {$x + [$row_master getWidth] <= [$box xMax]} {incr x $row_pitch} {
            set load [odb::dbInst_create $block $row_master grid_row_load_[llength $row_loads]]
            $load setOrient [$row getOrient]
            $load setLocation $x [$box yMin]
            $load setPlacementStatus FIRM
            foreach net {VDD VSS} {
                [$load findITerm $net] connect [$block findNet $net]
            }
            lappend row_loads $load
        }
    }
    set cell_mw $logic_mw
    set row_mw [expr {double($cell_mw) / [llength $row_loads]}]
    foreach load $row_loads {
        set_pdnsim_inst_power -inst [$load getName] -power [expr {$row_mw * 1e-3}]
    }
    set cell_note [format "logic %.1f mW on %d row loads" $cell_mw [llength $row_loads]]
} else {
    set cell_mw $logic_mw
    set tap_mw [expr {double($cell_mw) / [llength $taps]}]
    foreach inst $taps {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tap_mw * 1e-3}]
    }
    set cell_note [format "logic %.1f mW on %d taps" $cell_mw [llength $taps]]
}
set total [expr {$macro_total + $cell_mw}]

# SOURCES
set supply 0.70
set files {}
foreach net {VDD VSS} {
    set file $::env(VQM_REPORT).$net.loc
    set out [open $file w]
    set count 0
    if {$level eq "vqm_slice"} {
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M6"} {
                        continue
                    }
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    for {set x [expr {[$box xMin] / double($dbu) + 5.4}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 10.8}]} {
                        puts $out "$x, $y, 0.544, [expr {$net eq "VDD" ? $supply : 0.0}]"
                        incr count
                    }
                }
            }
        }
        utl::info FLW 985 "$count $net feed points on the M6 pins"
    } else {
        source $::env(VQM_ROOT)/flow/scripts/bump_grid.tcl
        set die [$block getDieArea]
        set die_x [ord::dbu_to_microns [$die dx]]
        set die_y [ord::dbu_to_microns [$die dy]]
        set origin_x [vqm_bump_origin $die_x]
        set origin_y [vqm_bump_origin $die_y]
        set pitch $::vqm_bump_pitch
        for {set column 0} {$origin_x + $column * $pitch + $::vqm_bump_half_pad <= $die_x} {incr column} {
            for {set row 0} {$origin_y + $row * $pitch + $::vqm_bump_half_pad <= $die_y} {incr row} {
                if {(($column + $row) % 2 == 0) == ($net eq "VDD")} {
                    puts $out "[expr {$origin_x + $column * $pitch}], [expr {$origin_y + $row * $pitch}], 16,\
                        [expr {$net eq "VDD" ? $supply : 0.0}]"
                    incr count
                }
            }
        }
        utl::info FLW 980 "$count $net bumps"
    }
    close $out
    if {$count == 0} {
        utl::error FLW 986 "No $net sources"
    }
    dict set files $net $file
}

# ANALYSIS
# The worst drop is taken over every load and cell, and given for each kind of macro as well, with the
# instance where it occurs.
set limit_pct [expr {[info exists ::env(VQM_GRID_LIMIT_PCT)] ? $::env(VQM_GRID_LIMIT_PCT) : ""}]
set over {}
set report [open $::env(VQM_REPORT) w]
puts $report [format "Full-load estimate %.1f mW: macros %.1f mW on %d loads along their pins, %s" \
    $total $macro_total $load_count $cell_note]
foreach net {VDD VSS} {
    set voltages $::env(VQM_REPORT).$net.voltage.csv
    analyze_power_grid -net $net -corner typical -vsrc [dict get $files $net] -voltage_file $voltages -allow_reuse
    set worst 0.0
    set worst_at ""
    set groups [dict create cells {0.0 ""}]
    set lines 0
    set loads_seen 0
    set in [open $voltages]
    gets $in
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        set value [string trim [lindex $fields end]]
        if {[llength $fields] != 6 || ![string is double -strict $value]} {
            error "unparsed line in $voltages: $line"
        }
        set name [lindex $fields 0]
        set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
        set group cells
        set where [format "%s (%s, %s)" $name [string trim [lindex $fields 3]] [string trim [lindex $fields 4]]]
        if {[dict exists $load_group $name]} {
            set group [dict get $load_group $name]
            set where [format "%s (%s, %s)" [dict get $load_inst $name] \
                [string trim [lindex $fields 3]] [string trim [lindex $fields 4]]]
            incr loads_seen
        }
        if {![dict exists $groups $group] || $drop > [lindex [dict get $groups $group] 0]} {
            dict set groups $group [list $drop $where]
        }
        if {$drop > $worst} {
            set worst $drop
            set worst_at $where
        }
        incr lines
    }
    close $in
    if {$loads_seen != [dict get $net_loads $net] || $lines == $loads_seen} {
        error "$voltages holds $loads_seen of [dict get $net_loads $net] loads and [expr {$lines - $loads_seen}] cells"
    }
    set worst_pct [expr {100.0 * $worst / $supply}]
    puts $report [format "%s worst drop %.2f mV, %.3f%% of %.2f V, over %d nodes, at %s" $net [expr {$worst * 1e3}] \
        $worst_pct $supply $lines $worst_at]
    dict for {group worst_group} $groups {
        lassign $worst_group drop where
        puts $report [format "%s worst drop in %s %.2f mV, %.3f%%, at %s" $net $group [expr {$drop * 1e3}] \
            [expr {100.0 * $drop / $supply}] $where]
    }
    if {$limit_pct ne "" && $worst_pct > $limit_pct} {
        lappend over [format "%s %.3f%%" $net $worst_pct]
    }
}
if {$limit_pct ne ""} {
    puts $report [expr {[llength $over] ? "FAIL: [join $over {, }] over the limit of $limit_pct%" \
        : "PASS: both rails within the limit of $limit_pct%"}]
}
close $report
puts [exec cat $::env(VQM_REPORT)]
if {[llength $over]} {
    utl::error FLW 988 "Static drop over $limit_pct%: [join $over {, }]"
}
