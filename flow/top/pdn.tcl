# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(RGU_FLOORPLAN)
lassign $::rgu_floorplan(core) core_x core_y

# Cell rows and local straps in the strips and channels
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 runs over the slices too and joins their M6 straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0

# M8 and M9 bundles beside each row and column of bumps
set strap_width $::rgu_floorplan(strap_width)
set strap_gap $::rgu_floorplan(strap_gap)
set strap_pitch $::rgu_floorplan(strap_pitch)
set strap_step [expr { $strap_width + $::rgu_floorplan(strap_space) }]
for { set k 0 } { $k < $::rgu_floorplan(strap_count) } { incr k } {
  set spacing [expr { $strap_gap + 2 * $k * $strap_step }]
  # A bundle's outer straps of the first row may fall below the core: the pattern then starts a pitch on
  add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $spacing -pitch $strap_pitch \
    -offset [expr { fmod($::rgu_floorplan(m8_first) - $k * $strap_step - $core_y + $strap_pitch, $strap_pitch) }]
  add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $spacing -pitch $strap_pitch \
    -offset [expr { fmod($::rgu_floorplan(m9_first) - $k * $strap_step - $core_x + $strap_pitch, $strap_pitch) }]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps are the supply pins
define_pdn_grid -name slice -macro -cells {rgu_slice} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
