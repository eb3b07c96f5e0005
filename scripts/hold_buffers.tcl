# Hold buffers of a layout counted by the path they sit on
# A hold buffer's path is named by its first driver that is not a hold buffer and by the ends
# behind it, each by its module (or port group, or slice pin), and the ends by their pin (D or SI).
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold { inst } {
  return [regexp {(^|/)(boundary_)?hold[0-9]+$} [$inst getName]]
}

proc group_of_inst { inst } {
  set name [$inst getName]
  if { [string match u_slice_* $name] } { return slice }
  if { [regexp {^(u_[a-z_]+?)(_[0-9]+)?/} $name -> module] } { return $module }
  return top
}

proc group_of_bterm { bterm } {
  set name [$bterm getName]
  foreach prefix {prd lch scan rst} {
    if { [string match ${prefix}* $name] } { return port_$prefix }
  }
  return port
}

# First driver upstream that is not a hold buffer
proc driver_group { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [group_of_bterm $bterm] }
    }
    set found ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set found $iterm }
    }
    if { $found eq "" } { return none }
    set inst [$found getInst]
    if { ![is_hold $inst] } { return [group_of_inst $inst] }
    set net [[$inst findITerm A] getNet]
  }
}

# Ends downstream, through hold buffers
proc end_groups { net } {
  set groups {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } { dict set groups [group_of_bterm $bterm] 1 }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [is_hold $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set pin [[$iterm getMTerm] getName]
        dict set groups "[group_of_inst $inst]:[expr { $pin in {D SI} ? $pin : {other} }]" 1
      }
    }
  }
  return [lsort [dict keys $groups]]
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } { continue }
  incr total
  set driver [driver_group [[$inst findITerm A] getNet]]
  set ends [end_groups [[$inst findITerm Y] getNet]]
  dict incr counts "$driver -> [join $ends ,]"
}
puts "hold buffers in $::env(HOLD_ODB): $total"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%7d  %s" $count $key]
}
