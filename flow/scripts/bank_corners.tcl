# BANK COLUMN CORNERS
# Global route overflowed above the columns' pin-side corners, where M5 is the only vertical layer over the
# banks and the cells above them crowd to 83% (c06499a, 30 rounds of overflow repair without an end).
# Partial blockages cap the global placement's density next to each column's top and bottom. They are
# made after the tap cells, because tapcell cuts the rows under any blockage, and taken out again before
# detailed placement (bank_corners_remove.tcl), which treats them as hard and then fails its row check.
if {![info exists ::env(VQM_BANK_CORNER_DENSITY)] || $::env(VQM_BANK_CORNER_DENSITY) eq ""} {
    return
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set reach [expr {round($::env(VQM_BANK_CORNER_REACH) * $dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} {
    set x0 {}; set x1 {}; set y0 {}; set y1 {}
    foreach box $columns {
        lassign $box bx0 by0 bx1 by1
        if {($side eq "west") != ($bx1 < $centre)} {
            continue
        }
        lappend x0 $bx0; lappend x1 $bx1; lappend y0 $by0; lappend y1 $by1
    }
    set x0 [tcl::mathfunc::min {*}$x0]
    set x1 [tcl::mathfunc::max {*}$x1]
    set y0 [tcl::mathfunc::min {*}$y0]
    set y1 [tcl::mathfunc::max {*}$y1]
    if {$side eq "west"} {
        set x1 [expr {$x1 + $reach}]
    } else {
        set x0 [expr {$x0 - $reach}]
    }
    foreach {b0 b1} [list $y1 [expr {$y1 + $reach}] [expr {$y0 - $reach}] $y0] {
        create_blockage -region [list [expr {$x0 / double($dbu)}] [expr {$b0 / double($dbu)}] \
                                     [expr {$x1 / double($dbu)}] [expr {$b1 / double($dbu)}]] \
            -max_density $::env(VQM_BANK_CORNER_DENSITY)
    }
}
utl::info FLW 967 "Bank column corners held to $::env(VQM_BANK_CORNER_DENSITY)% for $::env(VQM_BANK_CORNER_REACH) um"
