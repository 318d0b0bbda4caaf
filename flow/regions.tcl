# ==============================================================================
# regions.tcl
# Repair cells join the fence they stand in
# ==============================================================================

# Repair puts buffers on the nets of fenced cells where the wire needs them,
# some inside an exclusive fence. Those join its group, so that legalization
# keeps them there instead of pushing them out to the fence's edge.
proc join_exclusive_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "regions: $joined repair cells joined the exclusive fences they stand in"
}
