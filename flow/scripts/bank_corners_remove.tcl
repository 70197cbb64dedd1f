# BANK COLUMN CORNERS
# The partial blockages of bank_corners.tcl end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
