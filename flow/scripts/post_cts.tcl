# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin taken off in pre_cts.tcl joins the leaf net of its own clock's tree that lies
# nearest to the pin, so that the macro is clocked with the registers around it.
set block [ord::get_db_block]
set ::vqm_macro_buffers 0

foreach entry $::vqm_macro_clocks {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Leaves: nets below the root through buffers and inverters, judged by their flops
    set leaves {}
    set pending [list [$block findNet $root_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set children {}
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[$load getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [[$load_inst getMaster] getName]]} {
                foreach output [$load_inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend children [$output getNet]
                    }
                }
            }
        }
        if {[llength $children] == 0} {
            lappend leaves $net
        } else {
            lappend pending {*}$children
        }
    }

    set best ""
    set best_distance 0
    foreach net $leaves {
        foreach load [$net getITerms] {
            set master_name [[[$load getInst] getMaster] getName]
            if {[$load getIoType] ne "INPUT" || ![regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} {
                continue
            }
            lassign [$load getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "No register leaf below $root_name for $inst_name/$pin_name ([llength $leaves] leaf nets)"
    }
    if {[info exists ::env(VQM_MACRO_CLOCK_BUFFERS)] && $::env(VQM_MACRO_CLOCK_BUFFERS)} {
        # The pin gets a buffer of its own beside it, a copy of the leaf's driver fed from the leaf's parent
        # net, so that it sits at the registers' depth of the tree and its load stays off the leaf. Four
        # staging-buffer clock pins of 25 fF each on one leaf gave its flops 91 ps of clock slew at
        # typical (run 11 top).
        set driver ""
        foreach candidate [$best getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        set parent ""
        if {$driver ne ""} {
            foreach candidate [$driver getITerms] {
                if {[$candidate getIoType] eq "INPUT" && [$candidate getNet] ne "NULL" && ![[$candidate getNet] isSpecial]} {
                    set parent [$candidate getNet]
                }
            }
        }
        if {$parent eq ""} {
            utl::error FLW 942 "No parent net above [$best getName] for the buffer of $inst_name/$pin_name"
        }
        set index [incr ::vqm_macro_buffers]
        set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_macro_$index"]
        set net [odb::dbNet_create $block "clknet_macro_$index"]
        $net setSigType CLOCK
        foreach candidate [$buffer getITerms] {
            if {[$candidate isSpecial] || [[$candidate getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$candidate getIoType] eq "INPUT"} {
                $candidate connect $parent
            } elseif {[$candidate getIoType] eq "OUTPUT"} {
                $candidate connect $net
            }
        }
        $iterm connect $net
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts "Macro clock $inst_name/$pin_name on its own [[$driver getMaster] getName] from [$parent getName], beside leaf [$best getName]"
    } else {
        $iterm connect $best
        puts "Macro clock $inst_name/$pin_name on [$best getName], [expr {$best_distance / 1000.0}] um from its nearest sink"
    }
}
global_connect

# CLOCK WIRES
# The builder's leaf wires gave 80 to 94 ps of clock slew at typical on the slice against 60 (run 10, at
# ICG inputs and flops of scattered gated registers). Buffered at 40 um they read 47 ps, for about 130
# buffers and 10 ps more mean latency.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(VQM_CLOCK_WIRE_LENGTH)
detailed_placement
estimate_parasitics -placement
source $::env(VQM_ROOT)/flow/scripts/clock_balance.tcl

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again now that the tree exists, so that port delays count from the mean clock
# arrival at the registers. Timing repair then runs here instead of in the stock step.
set ::clock_tree_built 1
source $::env(VQM_SDC)
estimate_parasitics -placement

# Setup repair is held to a fixed number of moves while the RTL is still being closed. Hold is repaired
# here and again on global-route parasitics, each time up to a share of new buffers.
repair_timing_helper -setup -max_iterations $::env(VQM_SETUP_ITERATIONS)

# The platform bars every *xp* cell, the HB delay cells too. Freed for hold repair, a miss takes one
# delay cell where it took several buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

source $::env(VQM_ROOT)/flow/scripts/hold_repair.tcl
vqm_repair_hold -max_buffer_percent $::env(VQM_HOLD_BUFFER_PERCENT) -max_passes $::env(VQM_HOLD_PASSES)
detailed_placement
check_placement -verbose
global_connect
