# ====================================================================
# global_place.tcl
# Chains on the final global placement, regions released
# ====================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ====================================================================
# Regions
# ====================================================================

# The regions have served global placement. Repair buffers join no
# group, and the legalizer would keep them out of every region, far
# from the nets they drive, so the regions go before any repair.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  incr released [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Regions released: $released cells"
