# Repair after placement
# Buffers from each step join the fence they were put in before the next step places more, and
# detailed placement then legalises them inside it.
set top_flow [file dirname [file normalize [info script]]]
source $::env(RGU_FLOORPLAN)
source $top_flow/regroup.tcl

# Buffers at ports that meet logic
# Most ports are registered, and their register, or the inverter behind its QN, drives or takes the
# pin itself. A few also feed logic beside their register, or come from a gate; each of these gets a
# buffer at its pin, since sign-off wants a buffer or a register between every switching port and
# logic. The buffer goes just inside the strip, and joins the strip's fence below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isSequential] && ![$master isBlock] && ![string match {INV*} [$master getName]] \
           && ![string match {BUF*} [$master getName]] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set y [expr { min(max($y, [lindex $::rgu_floorplan(core) 1] + 1.0), [lindex $::rgu_floorplan(core) 3] - 1.0) }]
  # A bus port's brackets stay out of the name: sign-off's power step found no such instance in
  # its own extraction (port_buffer_scan_out[32]).
  set inst [insert_buffer -net [$net getName] -buffer_cell [$port_buffer getName] -location [list $x $y] \
    -buffer_name port_buffer_[regsub -all {[][]} [$bterm getName] _]]
  # Timing repair would take it out again as a buffer that does not pay
  set_dont_touch $inst
  lappend buffered [$bterm getName]
}
utl::info FLW 941 "[llength $buffered] ports buffered at their pins: $buffered"
source $top_flow/regroup.tcl

# scan_en tree, and wires over MAX_WIRE_LENGTH; repair leaves a net under case analysis alone unless told
repair_design -case_ports -max_wire_length $::env(MAX_WIRE_LENGTH)
source $top_flow/regroup.tcl

# setup, with the tool's own settings where the make include names them
if { [info exists ::env(REPAIR_SETTINGS_TCL)] } {
  source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing_helper -setup
source $top_flow/regroup.tcl
