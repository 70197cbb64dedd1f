# ROUTED ECO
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
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "ECO: $added cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
# Each touched net with two or more pins needs a global route for the detailed router to follow; a net
# that the incremental global route did not take would be left open.
set unguided {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 947 "[llength $unguided] touched nets have no global route, such as [lrange $unguided 0 4]"
}

# DETAILED ROUTE AND ANTENNAS
# The router takes the wires read from the database as initial routing and leaves them in place in its
# first three passes, so only the nets above are routed anew. But a session loaded from the database
# runs pin access over every instance, and the first pass visits every tile of the die, at about the
# processor time of a full route's first pass (run 16). So nothing is routed when no net was touched,
# and the antenna loop routes again only after repair_antennas has changed something, as in the stock
# flow, since the kit has no diode cell. The route stops where the level's own route does
# (DETAILED_ROUTE_ARGS), so that it always gives a database.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    {*}[expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) : "-verbose 1"}]]
#
# The route can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not touch,
# whose old wires keep the router away from the pin (run 20, u_config/g_ring[6].derived_n[17]/SE after the
# ECO's placement). The pins come from the route's own output; their nets lose their wires too, keeping
# their guides, and the route runs again, at most VQM_ECO_ACCESS_RETRIES times. Any other error stops.
proc vqm_eco_detailed_route {route_args} {
    set block [ord::get_db_block]
    set retries [expr {[info exists ::env(VQM_ECO_ACCESS_RETRIES)] ? $::env(VQM_ECO_ACCESS_RETRIES) : 3}]
    for {set attempt 0} {1} {incr attempt} {
        set output ""
        if {![catch {tee -variable output [list detailed_route {*}$route_args]} message]} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= $retries} {
            error $message
        }
        foreach {- pin} $pins {
            set cut [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 995 "DRT-1231 names $pin, whose instance is not in the database"
            }
            set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 996 "DRT-1231 names $pin, which is not a connected pin"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            utl::info FLW 997 "ECO route [expr {$attempt + 1}]: [$net getName] at $pin loses its wires"
        }
    }
}

if {[dict size $touched] > 0} {
    vqm_eco_detailed_route $route_args
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
        vqm_eco_detailed_route $route_args
        incr rounds
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
