# BUMP GRID
# The 50 um bump array is centred on the die in each direction, with the outermost pads (16 um) still on
# the die, so that no edge is more than half a pitch plus the leftover from its nearest bump row or column.
# Bumps run from the origin in steps of the pitch; the mesh straps and the sign-off feed points both
# count from here.
set ::vqm_bump_pitch 50.0
set ::vqm_bump_half_pad 8.0

proc vqm_bump_origin {length} {
    set center [expr {$length / 2.0}]
    set steps [expr {int(floor(($center - $::vqm_bump_half_pad) / $::vqm_bump_pitch))}]
    return [expr {$center - $steps * $::vqm_bump_pitch}]
}
