# After global placement

# Release the room kept beside the macro pins. Global placement has left it half empty, and the
# legalizer would treat the partial blockages as hard ones.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
