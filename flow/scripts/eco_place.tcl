# ECO PLACEMENT
# Existing cells are locked so that legalization moves only new and resized ones.
proc vqm_eco_lock {block} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Resized cells may have grown, so they are legalized with the new ones (and with those of an earlier
# edit-only session, which are not in the list of cells as they were), and with the cells named in unlock.
proc vqm_eco_legalize {before locked {unlock {}}} {
    set free [dict create]
    foreach name $unlock {
        dict set free $name 1
    }
    foreach inst $locked {
        if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]
            || [dict exists $free [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
