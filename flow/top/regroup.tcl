# Buffers from repair join the fence they were put in, so that legalisation keeps them there
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [$region getBoundaries]
  set count 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [$inst isBlock] || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 912 "[$region getName] takes $count new cells"
}
