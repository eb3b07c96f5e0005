# Flat timing of the unit in sta: the top and every slice copy by their own netlists and parasitics

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rgu

# Parasitics: the top's, then the slice's own in every copy
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rgu_slice" *] {get_full_name $cell}]]
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_SLICE_SPEF)
}

# The slice's derates on library cells (its SRAM, which has a typical view only) hold in every copy.
# Its clocks and port budgets do not, because the top drives its ports.
set handle [open $::env(FLAT_SLICE_SDC)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        eval $line
    }
}
close $handle

# In scan shift the SDC holds scan_en high, and with it the test input of every clock gate. OpenSTA
# then takes the gate's output for a constant and stops the clock there (seen with the kit's ICG
# cells), so these inputs are released first. The gates then pass the clock as in functional mode.
set released 0
if {$::env(FLAT_MODE) eq "shift"} {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            set_logic_dc $pin
            incr released
        }
    }
}

# Constraints of the unit, on the built tree
# The port budgets of the SDC propagate the clocks once the tree is built. Setting them again
# would drop every delay, and their calculation is most of the run on the whole unit.
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

set out [open $::env(FLAT_REPORT) w]
puts $out [join [list design rgu mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER) copies [llength $copies] \
                     released $released] "\t"]
puts $out [join [list parasitics top $::env(FLAT_TOP_SPEF) slice $::env(FLAT_SLICE_SPEF)] "\t"]

# Drivers without parasitics. Those of dangling nets (unused adder outputs, spare taps) load nothing
# and are only counted.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set partial 0
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set unannotated {}
set dangling 0
foreach line [split $text "\n"] {
    if {[string match "Found * partially*" $line]} {
        break
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_pins -of_objects $net]] < 2} {
        incr dangling
    } else {
        lappend unannotated $name
    }
}
puts $out [join [concat annotation unannotated [llength $unannotated] partial $partial dangling $dangling \
                     [lrange $unannotated 0 9]] "\t"]

# Slack, violating endpoints and the worst paths, setup then hold
file delete $::env(FLAT_PATHS)
set count $::env(FLAT_PATH_COUNT)
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
        puts $out [join [list $check none] "\t"]
        continue
    }
    puts $out [join [list $check wns [format %.2f [sta::time_sta_ui $worst]] \
                         tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
                         violations [sta::endpoint_violation_count $side]] "\t"]
    set rank 0
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        incr rank
        puts $out [join [list path $check $rank [format %.2f [get_property $path slack]] \
                             [get_full_name [get_property $path startpoint]] \
                             [get_full_name [get_property $path endpoint]]] "\t"]
    }
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -fields {capacitance slew fanout} -digits 1 >> $::env(FLAT_PATHS)
}

# Clock arrival at the flops, early and late, of the top and of each copy
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory] \
            || [string match fakeram* [get_property $cell ref_name]]} {
        continue
    }
    set name [get_full_name $pin]
    set level top
    set first [lindex [split $name /] 0]
    if {$first in $copies} {
        set level $first
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        dict lappend arrivals $level unclocked
        continue
    }
    dict lappend arrivals $level [list $early $late]
}
foreach level [concat top $copies] {
    set times [expr {[dict exists $arrivals $level] ? [dict get $arrivals $level] : {}}]
    set clocked [lsearch -all -inline -not -exact $times unclocked]
    set line [list clock $level flops [llength $times] unclocked [expr {[llength $times] - [llength $clocked]}]]
    if {[llength $clocked]} {
        set earliest [tcl::mathfunc::min {*}[lmap time $clocked {lindex $time 0}]]
        set latest [tcl::mathfunc::max {*}[lmap time $clocked {lindex $time 1}]]
        lappend line min [format %.2f $earliest] max [format %.2f $latest]
    }
    puts $out [join $line "\t"]
}
puts $out end
close $out
