# REGISTERS THAT SYNTHESIS MERGED
# The RTL loads one value into every bit of a register that has no reset (the AXI4 manager's m_axi_wstrb:
# all ones, or all zeros while draining), and synthesis kept one flip-flop for the sixteen. From matching
# start states the two designs then differ until the first load, so sign-off's rtl check finds no partner
# for the other fifteen RTL registers and the outputs they drive differ (run 27). Each output port of
# VQM_ECO_SPLIT_PORTS gets a register of its own again, named as synthesis names the kept one with the
# port's index.
#
# The kept flip-flops are found from the ports: each port is traced back through single-input cells to
# the flip-flop that drives it, and all ports must reach flip-flops named alike but for the index.
# Synthesis may keep any bit, or one flip-flop for each of several groups of ports. A port that reaches the
# flip-flop of its own bit is left alone; each other flip-flop is split for the ports that reach it.
#
# A copy takes the kept flip-flop (clock and scan enable shared) with every cell of its loop and of the
# port's path, whatever the earlier steps put there:
#   loop:  the combinational cells that lie both in the fan-in of D and in the fan-out of the register's
#          own QN, such as the inverter from QN, the gate that holds the value, a buffer that the repair
#          put on the feedback net and a delay cell that a hold step put on D; the loop's other inputs
#          (load enable, new value) are shared;
#   path:  the single-input cells (buffers, inverters, delay cells) from QN to the port, except the port's
#          own driver, whose input is moved to the copy's net at the same place in the path.
# The copies join the kept register's scan chain right after it, each shifting from the QN of the one
# before; the scan stages that shifted from the kept register (an SI pin reached from QN through
# single-input cells only) shift from the last copy at the same place in its path.
#
# Each copied cell is named <folder>/eco_split_<bit>_<n> and each copied net <folder>/eco_split_<bit>_n<n>,
# <folder> being the kept register's. The cells are placed on the kept register; the caller legalizes.
# Sourced by eco.tcl (step splitreg) and by scripts/split_register_check.tcl, which needs only a database
# with the cells placed.

# A cell is combinational when its master has no clock pin and is not a block.
proc vqm_split_is_comb {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK GCLK}} {
            return 0
        }
    }
    return 1
}

# Signal pins of an instance that carry a net (not a supply): {input iterms} {output iterms}
proc vqm_split_signal_pins {inst} {
    set ins {}
    set outs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend ins $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outs $iterm
        }
    }
    return [list $ins $outs]
}

# The instance that drives a net, or "" (a port or no driver)
proc vqm_split_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The single signal input of a single-input, single-output combinational cell, or ""
proc vqm_split_single_input {inst} {
    if {![vqm_split_is_comb $inst]} {
        return ""
    }
    lassign [vqm_split_signal_pins $inst] ins outs
    if {[llength $ins] != 1 || [llength $outs] != 1} {
        return ""
    }
    return [lindex $ins 0]
}

proc vqm_split_register {} {
    set block [ord::get_db_block]
    set ports $::env(VQM_ECO_SPLIT_PORTS)
    if {[llength $ports] == 0} {
        utl::error FLW 952 "VQM_ECO_SPLIT_PORTS names no port"
    }

    # EACH PORT'S FLIP-FLOP
    # Back from the port: its own driver, at most 12 single-input cells, then the flip-flop
    set depth 12
    set pattern {}
    set flops [dict create]
    set groups [dict create]
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || ![regexp {\[([0-9]+)\]$} $port -> bit]} {
            utl::error FLW 958 "No output port $port with a bit index"
        }
        set flop ""
        set net [$bterm getNet]
        for {set level 0} {$level < $depth + 2 && $net ne "NULL"} {incr level} {
            set cell [vqm_split_driver $net]
            set input [expr {$cell eq "" ? "" : [vqm_split_single_input $cell]}]
            if {$input eq ""} {
                if {$cell ne "" && ![vqm_split_is_comb $cell] && [$cell findITerm D] ne "NULL"} {
                    set flop $cell
                }
                break
            }
            set net [$input getNet]
        }
        if {$flop eq ""} {
            utl::error FLW 959 "Port $port is not driven through buffers and inverters from a flip-flop"
        }
        set flop_name [$flop getName]
        if {![regexp {^(.*\\\[)([0-9]+)(\\\].*)$} $flop_name -> head index tail]} {
            utl::error FLW 953 "Register name $flop_name holds no bit index"
        }
        # the first port's register sets the name that all must share
        if {$pattern eq ""} {
            set pattern [list $head $tail]
            set first_name $flop_name
        } elseif {[list $head $tail] ne $pattern} {
            utl::error FLW 959 "Port $port is not driven through buffers and inverters from a register named as\
                $first_name but for the index: it reaches $flop_name"
        }
        if {$index != $bit} {
            dict set flops $flop_name $flop
            dict lappend groups $flop_name [list $port $bit]
        }
    }

    # THE SPLITS
    if {[dict size $groups] == 0} {
        puts "ECO: no register split, each of the [llength $ports] ports reaches the register of its own bit"
        return
    }
    dict for {flop_name group} $groups {
        vqm_split_flop [dict get $flops $flop_name] $group
    }
    global_connect
}

# One kept register for its list of ports, each as {port bit}
proc vqm_split_flop {reg ports} {
    set block [$reg getBlock]
    set reg_name [$reg getName]
    regexp {^(.*\\\[)[0-9]+(\\\].*)$} $reg_name -> head tail
    set folder [file dirname [string map {\\ ""} $reg_name]]
    set prefix [expr {$folder eq "." ? "" : "$folder/"}]
    set pins [dict create]
    foreach iterm [$reg getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    foreach pin {CLK D SE SI QN} {
        if {![dict exists $pins $pin]} {
            utl::error FLW 954 "Register $reg_name has no net on $pin"
        }
    }
    set qn [dict get $pins QN]

    # THE LOOP
    # Backward from D through combinational cells, to at most 12 levels (the top's register has 2)
    set depth 12
    set fanin [dict create]
    set frontier [list [dict get $pins D]]
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach net $frontier {
            set driver [vqm_split_driver $net]
            if {$driver eq "" || ![vqm_split_is_comb $driver] || [dict exists $fanin [$driver getName]]} {
                continue
            }
            dict set fanin [$driver getName] $driver
            foreach iterm [lindex [vqm_split_signal_pins $driver] 0] {
                lappend next [$iterm getNet]
            }
        }
        set frontier $next
    }
    # Forward from QN through the cells of that fan-in only
    set loop [dict create]
    set frontier [list $qn]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name [$inst getName]
                if {![$iterm isInputSignal] || ![dict exists $fanin $name] || [dict exists $loop $name]} {
                    continue
                }
                dict set loop $name $inst
                foreach out [lindex [vqm_split_signal_pins $inst] 1] {
                    lappend next [$out getNet]
                }
            }
        }
        set frontier $next
    }
    set d_driver [vqm_split_driver [dict get $pins D]]
    if {$d_driver eq "" || ![dict exists $loop [$d_driver getName]]} {
        utl::error FLW 957 "D of $reg_name does not read the register's own QN through combinational cells\
            within $depth levels, so the register holds no value of its own to copy"
    }

    # THE PORTS' PATHS
    # For each port: its driver and the single-input cells between QN and that driver
    set paths {}
    foreach item $ports {
        lassign $item port bit
        set net [[$block findBTerm $port] getNet]
        set driver [expr {$net eq "NULL" ? "" : [vqm_split_driver $net]}]
        set input [expr {$driver eq "" ? "" : [vqm_split_single_input $driver]}]
        if {$input eq ""} {
            utl::error FLW 959 "Port $port is not driven by a buffer or inverter"
        }
        set chain {}
        set net [$input getNet]
        while {$net ne $qn} {
            set cell [vqm_split_driver $net]
            set cell_input [expr {$cell eq "" ? "" : [vqm_split_single_input $cell]}]
            if {$cell_input eq "" || [llength $chain] >= $depth} {
                utl::error FLW 959 "Port $port is not driven through buffers and inverters from $reg_name"
            }
            set chain [linsert $chain 0 $cell]
            set net [$cell_input getNet]
        }
        lappend paths [list $port $bit $input $chain]
    }

    # THE SCAN STAGES AFTER THE KEPT REGISTER
    # Each path from QN through single-input cells to an SI pin, as the list of pins along it
    set scan_paths {}
    set frontier [list [list $qn {}]]
    for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach item $frontier {
            lassign $item net path
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && ![vqm_split_is_comb $inst]} {
                    lappend scan_paths [concat $path [list $iterm]]
                } elseif {[vqm_split_single_input $inst] ne ""} {
                    set out [lindex [lindex [vqm_split_signal_pins $inst] 1] 0]
                    lappend next [list [$out getNet] [concat $path [list $iterm]]]
                }
            }
        }
        set frontier $next
    }

    # THE COPIES
    set placed [$reg getLocation]
    set shift_from $qn
    set count 0
    set added 0
    set last_map {}
    foreach item $paths {
        lassign $item port bit input chain
        set name $head$bit$tail
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 960 "A cell $name exists already"
        }
        # cells to copy, the loop first, in a fixed order
        set originals [dict create]
        foreach cell_name [lsort [dict keys $loop]] {
            dict set originals $cell_name [dict get $loop $cell_name]
        }
        foreach cell $chain {
            dict set originals [$cell getName] $cell
        }
        set copy [odb::dbInst_create $block [$reg getMaster] $name]
        $copy setLocation {*}$placed
        $copy setPlacementStatus PLACED
        set map [dict create $qn [odb::dbNet_create $block "${prefix}eco_split_${bit}_qn"]]
        set n 0
        set copies {}
        dict for {cell_name cell} $originals {
            set cell_copy [odb::dbInst_create $block [$cell getMaster] "${prefix}eco_split_${bit}_$n"]
            $cell_copy setLocation {*}$placed
            $cell_copy setPlacementStatus PLACED
            foreach out [lindex [vqm_split_signal_pins $cell] 1] {
                dict set map [$out getNet] [odb::dbNet_create $block "${prefix}eco_split_${bit}_n$n"]
            }
            lappend copies $cell $cell_copy
            incr n
        }
        foreach {cell cell_copy} $copies {
            lassign [vqm_split_signal_pins $cell] ins outs
            foreach iterm [concat $ins $outs] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                [$cell_copy findITerm $pin] connect [expr {[dict exists $map $net] ? [dict get $map $net] : $net}]
            }
        }
        foreach pin {CLK SE} {
            [$copy findITerm $pin] connect [dict get $pins $pin]
        }
        [$copy findITerm QN] connect [dict get $map $qn]
        [$copy findITerm D] connect [dict get $map [dict get $pins D]]
        [$copy findITerm SI] connect $shift_from
        set shift_from [dict get $map $qn]
        # the port's driver reads the copy's net at the same place in the path
        set driver_net [$input getNet]
        $input disconnect
        $input connect [dict get $map $driver_net]
        incr added [expr {[dict size $originals] + 1}]
        set last_map $map
        incr count
    }
    # The scan stages after the kept register shift from the last copy: along each path, the first pin whose
    # cell was not copied (or the SI pin itself) reads the last copy's net in place of the kept register's.
    set to_move [dict create]
    foreach path [expr {$count > 0 ? $scan_paths : {}}] {
        foreach iterm $path {
            set inst [$iterm getInst]
            if {[vqm_split_is_comb $inst]} {
                set out [lindex [lindex [vqm_split_signal_pins $inst] 1] 0]
                if {[dict exists $last_map [$out getNet]]} {
                    continue
                }
            }
            break
        }
        set net [$iterm getNet]
        if {![dict exists $last_map $net]} {
            utl::error FLW 961 "The scan path after $reg_name reaches [$inst getName] on a net without a copy"
        }
        dict set to_move "[$inst getName]/[[$iterm getMTerm] getName]" [list $iterm [dict get $last_map $net]]
    }
    dict for {key item} $to_move {
        lassign $item iterm net
        $iterm disconnect
        $iterm connect $net
    }
    set moved [dict size $to_move]
    puts "ECO: $count registers split from $reg_name with $added cells (the loop of [dict size $loop] cells and\
        the port's path each), chained after it (scan stages moved after the last: $moved)"
}
