# Clock arrivals at the sinks of one level, and slews on its clock tree, in openroad

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
if {$::env(CLOCK_ODB) ne ""} {
    read_db $::env(CLOCK_ODB)
} else {
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CLOCK_DEF)
}
set ::SIGNOFF_MODE $::env(CLOCK_MODE)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics: read, extracted from the routed wires, or estimated from the placement
source [file join [file dirname [info script]] parasitics.tcl]
if {$::env(CLOCK_SPEF) ne ""} {
    read_parasitics $::env(CLOCK_SPEF)
    set wires "SPEF $::env(CLOCK_SPEF)"
} elseif {$::env(CLOCK_RCX) ne ""} {
    # The extraction stays in the database until it is written and read back. Timed without that
    # step, every net of the top was unannotated and the slice pins came out at 114.9 ps.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CLOCK_RCX)
    set extracted [file rootname $::env(CLOCK_OUT)].spef
    write_spef $extracted
    # OpenROAD writes such names with the divider '/', so the flat layout's SPEF is given another.
    exec sed -i {s/^\*DIVIDER \/$/*DIVIDER |/} $extracted
    read_parasitics $extracted
    set wires "extracted from the routed wires"
} else {
    source $::env(CLOCK_PARASITICS)
    estimate_parasitics -placement
    set wires "estimated from placement"
}

set out [open $::env(CLOCK_OUT) w]
puts $out "# $::env(CLOCK_DEF), mode $::env(CLOCK_MODE), wires $wires"
puts $out "tree\t[llength [get_cells -quiet clkbuf_*]]"

# Loaded drivers without parasitics
lassign [unannotated_drivers] unannotated partial
puts $out "unannotated\t[expr {$unannotated + $partial}]"

# Sinks: flops, SRAMs and partitions, by their rising clock
set partition $::env(CLOCK_PARTITION)
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq $partition} {
        set kind partition
    } elseif {[string match fakeram* $cell]} {
        set kind sram
    } else {
        set kind flop
    }
    puts $out [format "sink\t%s\t%s\t%.2f\t%.2f" $kind [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Slew at every pin of the clock network: buffers, gates, muxes and sink clock pins
if {$::env(CLOCK_SLEWS)} {
    foreach inst [get_cells *] {
        foreach pin [get_pins -of_objects $inst] {
            if {[sta::is_clock $pin]} {
                puts $out [format "slew\t%s\t%.2f" [get_full_name $pin] [get_property $pin slew_max]]
            }
        }
    }
}
close $out
