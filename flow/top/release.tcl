# Boundary registers may move again in legalisation and repair
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [string match "DFF*" [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
    incr count
  }
}
utl::info FLW 932 "$count boundary registers released"
