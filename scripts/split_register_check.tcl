# The flow's step splitreg (flow/scripts/split_register.tcl) on a small netlist of ASAP7 cells, outside the
# flow: VQM_SPLIT_CASE names the netlist (module split_case), VQM_SPLIT_OUT the folder for the netlists
# before and after the split, VQM_ECO_SPLIT_PORTS the ports as in the flow. The step finds the kept
# registers itself. After the split every port must reach, back through single-input cells only, a
# flip-flop of its own named VQM_SPLIT_EXPECT with the port's index in place of its *. Run by make
# split-check, which then simulates both netlists against each other and traces the scan chain of the
# split one.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(VQM_SPLIT_CASE)
link_design split_case
initialize_floorplan -die_area {0 0 21.6 21.6} -core_area {2.16 2.16 19.44 19.44} -site asap7sc7p5t
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    $inst setLocation 4320 4320
    $inst setPlacementStatus PLACED
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_verilog $::env(VQM_SPLIT_OUT)/before.v

# VQM_SPLIT_CHECK_ONLY=1 checks the netlist as read, without the split, which must fail
source $::env(VQM_ROOT)/flow/scripts/split_register.tcl
if {![info exists ::env(VQM_SPLIT_CHECK_ONLY)] || $::env(VQM_SPLIT_CHECK_ONLY) ne "1"} {
    vqm_split_register
}
write_verilog $::env(VQM_SPLIT_OUT)/after.v

# EACH PORT'S FLIP-FLOP
# Traced here on the database alone, so that a fault in the step's own trace procs cannot hide itself
set seen {}
foreach port $::env(VQM_ECO_SPLIT_PORTS) {
    regexp {\[([0-9]+)\]$} $port -> bit
    set expected [string map [list * $bit] $::env(VQM_SPLIT_EXPECT)]
    set net [[$block findBTerm $port] getNet]
    for {set step 0} {$step < 16} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 962 "split-check: port $port has no driver"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    set flop [string map {\\ ""} [$driver getName]]
    if {$flop ne $expected} {
        utl::error FLW 963 "split-check: port $port reaches $flop, not $expected"
    }
    if {$flop in $seen} {
        utl::error FLW 964 "split-check: port $port shares $flop with another port"
    }
    lappend seen $flop
    puts "split-check: $port from $flop"
}
