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
# The rails join M3 straps, not M5 ones: a stack from the rails to M5 puts an M4 pad on every rail,
# and global routing overflowed on the horizontal layers along each M5 strap of the north strip.
# From M3 the stacks rise to M6 only where the M6 straps cross. Straps of 0.09 um dropped up to
# 7 mV between those stacks, so they are 0.234 um wide. At a pitch of 10.8 um the rows beside the
# slices reached their straps over up to 5.4 um of rail and dropped 1.89% on VDD, so the pitch is
# 5.4 um. The added stacks stand under the M6 straps, on M4 tracks that those stacks close already.
add_pdn_stripe -grid top -layer M3 -width 0.234 -spacing 0.09 -pitch 5.4 -offset 0.288
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 runs over the slices too and joins their M6 straps, a pair on each slice's centre line
set m7_pitch $::rgu_floorplan(m7_pitch)
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch \
  -offset [expr { fmod($::rgu_floorplan(m7_vdd) - $core_x, $m7_pitch) }]

# M8 and M9 mesh of both supplies over the whole unit, VDD first
set mesh_pitch $::rgu_floorplan(mesh_pitch)
set mesh_width $::rgu_floorplan(mesh_width)
set mesh_spacing [expr { $mesh_pitch / 2 - $mesh_width }]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr { fmod($::rgu_floorplan(m8_vdd) - $core_y, $mesh_pitch) }]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr { fmod($::rgu_floorplan(m9_vdd) - $core_x, $mesh_pitch) }]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps are the supply pins
define_pdn_grid -name slice -macro -cells {rgu_slice} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
