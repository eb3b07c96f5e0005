# Boundary registers, and the inverters and buffers placed with them, may move again in legalisation and repair
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] eq "FIRM" && ([string match "SDFH*" $master] || [string match "DFF*" $master] || [string match "INV*" $master] || [string match "BUF*" $master]) } {
    $inst setPlacementStatus PLACED
    incr count
  }
}
utl::info FLW 932 "$count boundary registers released"
