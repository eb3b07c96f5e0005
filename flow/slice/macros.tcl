# SRAM placement from the floorplan settings
source $::env(SLICE_FLOORPLAN)

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_sram_master} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] != [llength $slice_sram_slots]} {
    utl::error FLW 9001 "found [llength $srams] instances of $slice_sram_master for [llength $slice_sram_slots] slots"
}

# Banks go to the slots in the order of their index
foreach name [lsort -dictionary $srams] slot $slice_sram_slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-3s %8.3f %8.3f" $name $orientation [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Channels of the SRAM band
# Global placement keeps logic out of the pin channels, which hold the wires of four SRAMs each, and out
# of the gap between the pairs, which the wires between the bands cross. The blockages are soft, so that
# repair and legalization may still put buffers next to the SRAM pins.
foreach box $slice_channels {
    create_blockage -region $box -soft
}
