# Drivers without parasitics, for clock_arrivals.tcl and the views' read-back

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
