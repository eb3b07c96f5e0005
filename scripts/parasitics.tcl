# Parasitics read from a SPEF, and drivers left without them

# Names that hold '/' as a plain character (those of kept modules) come with another divider in a
# SPEF, and the timer must read it with that one.
proc read_parasitics {file} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}

# Returns the drivers with no parasitics that drive a load, and those with part of their net
# unannotated. The timer lists a driver whose net has no other pin too, and those are left out.
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $text "\n"] {
        if {[string match "Found * partially*" $line]} {
            break
        }
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net eq "" || [llength [get_pins -of_objects $net]] > 1} {
                incr unannotated
            }
        }
    }
    set partial 0
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    return [list $unannotated $partial]
}
