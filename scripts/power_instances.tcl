# Power of every instance of one level for each activity table, in openroad
# Takes the POWER_* variables of power.tcl and writes POWER_OUT/NAME.inst

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
set ::SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
}

# Parasitics as in power.tcl
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_RCX) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(POWER_RCX)
} else {
    source $::env(POWER_PARASITICS)
    estimate_parasitics -placement
}

set pins [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
    dict set pins [get_full_name $pin] $pin
}
set ports [dict create]
foreach port [all_inputs] {
    dict set ports [get_full_name $port] $port
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]

# fill, taps and decaps draw leakage only
set instances {}
foreach instance [get_cells *] {
    if {![string match {FILLER*} [get_property $instance ref_name]] && ![string match {TAP*} [get_property $instance ref_name]]} {
        lappend instances $instance
    }
}
set scene [sta::cmd_scene]

foreach {name table} $::env(POWER_RUNS) {
    set handle [open $table]
    set duration [lindex [gets $handle] 1]
    while {[gets $handle line] >= 0} {
        lassign $line pin high low toggles
        set activity [expr {double($toggles) * $period / $duration}]
        set duty [expr {$high + $low == 0 ? 0.5 : double($high) / ($high + $low)}]
        if {[dict exists $pins $pin]} {
            set_power_activity -pins [dict get $pins $pin] -activity $activity -duty $duty -clock $clock
        } elseif {[dict exists $ports $pin]} {
            set_power_activity -input_ports [dict get $ports $pin] -activity $activity -duty $duty -clock $clock
        }
    }
    close $handle
    report_power -digits 6

    # name, cell, internal, switching, leakage and total in W
    set out [open $::env(POWER_OUT)/$name.inst w]
    foreach instance $instances {
        puts $out "[get_full_name $instance] [get_property $instance ref_name] [sta::instance_power $instance $scene]"
    }
    close $out
}
