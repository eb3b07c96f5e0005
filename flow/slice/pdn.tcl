# Power grid of the slice

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1 and M2 rails, M5 and M6 straps; the M6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps across each macro's M4 rails, tied to the M6 straps above
# The grid's halo is narrower than the rows' keep-out, so the core straps still reach the rails beside the macro.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Margin strips beside the SRAM band
# The band cuts the rails, and the grid's straps cross each margin strip near one end only, so a
# clock buffer at the other end drew 0.61% of drop. A pair of straps near that end feeds it as well.
source $::env(SLICE_FLOORPLAN)
lassign $slice_core core_x0 core_y0 core_x1 core_y1
set sram_x {}
foreach slot $slice_sram_slots {
    lappend sram_x [lindex $slot 0]
}
set west_end [expr {[tcl::mathfunc::min {*}$sram_x] - [lindex $slice_halo 0]}]
foreach far_end [list $west_end $core_x1] {
    set offset [expr {round(($far_end - 0.3 - 0.192 - $core_x0) / 0.012) * 0.012}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}
