# Power of every instance of one level for each activity table, in openroad
# Takes the POWER_* variables of power.tcl and writes POWER_OUT/NAME.inst

source [file join [file dirname [info script]] power_session.tcl]

# fill, taps and decaps draw leakage only
set instances {}
foreach instance [get_cells *] {
    if {![string match {FILLER*} [get_property $instance ref_name]] && ![string match {TAP*} [get_property $instance ref_name]]} {
        lappend instances $instance
    }
}
set scene [sta::cmd_scene]

foreach {name table} $::env(POWER_RUNS) {
    read_activity $table
    report_power -digits 6

    # name, cell, internal, switching, leakage and total in W
    set out [open $::env(POWER_OUT)/$name.inst w]
    foreach instance $instances {
        puts $out "[get_full_name $instance] [get_property $instance ref_name] [sta::instance_power $instance $scene]"
    }
    close $out
}
