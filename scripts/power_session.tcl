# Layout, constraints, parasitics and activity of one level for power.tcl and power_instances.tcl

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

# Parasitics: read, extracted from the routed wires, or estimated from the placement
source [file join [file dirname [info script]] parasitics.tcl]
if {$::env(POWER_SPEF) ne ""} {
    read_parasitics $::env(POWER_SPEF)
    puts "wires: SPEF $::env(POWER_SPEF)"
} elseif {$::env(POWER_RCX) ne ""} {
    # The extraction stays in the database until it is written and read back. Without that step
    # every driver of the top was left without parasitics, and its power came out 38% low (R26).
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(POWER_RCX)
    set work [expr {[info exists ::env(POWER_WORK)] ? $::env(POWER_WORK) : [pwd]}]
    set extracted [file join $work [file rootname [file tail $::env(POWER_DEF)]]_extracted.spef]
    write_spef $extracted
    # Names that hold '/' as a plain character are written with the divider '/', so the file gets another.
    exec sed -i {s/^\*DIVIDER \/$/*DIVIDER |/} $extracted
    read_parasitics $extracted
    puts "wires: extracted from the routed wires"
} else {
    source $::env(POWER_PARASITICS)
    estimate_parasitics -placement
    puts "wires: estimated from placement"
}

# A routed level is powered only with every loaded driver's wires
if {$::env(POWER_SPEF) ne "" || $::env(POWER_RCX) ne ""} {
    lassign [unannotated_drivers] unannotated partial
    puts "parasitics: $unannotated loaded drivers without, $partial in part"
    if {$unannotated > 0} {
        error "$unannotated loaded drivers have no parasitics"
    }
}

# Pins and input ports by name, for the activity tables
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

# One activity table onto the pins and ports, returning the pins annotated and those unknown
# A table gives each pin its high and low time and toggles. A pin that was unknown for the whole window
# never toggled in the simulation, so it gets no toggles and an even duty rather than the timer's default.
proc read_activity {table} {
    set handle [open $table]
    set duration [lindex [gets $handle] 1]
    set annotated 0
    set unknown 0
    while {[gets $handle line] >= 0} {
        lassign $line pin high low toggles
        set activity [expr {double($toggles) * $::period / $duration}]
        if {$high + $low == 0} {
            set duty 0.5
            incr unknown
        } else {
            set duty [expr {double($high) / ($high + $low)}]
        }
        if {[dict exists $::pins $pin]} {
            set_power_activity -pins [dict get $::pins $pin] -activity $activity -duty $duty -clock $::clock
            incr annotated
        } elseif {[dict exists $::ports $pin]} {
            set_power_activity -input_ports [dict get $::ports $pin] -activity $activity -duty $duty -clock $::clock
        }
    }
    close $handle
    return [list $annotated $unknown]
}
