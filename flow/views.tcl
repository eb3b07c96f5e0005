# Hand-off views of a final layout, one view a session
# VIEW is lef, liberty (one corner) or sdc (one mode). A session with several corners would give
# every Liberty view the slow corner's clock-to-output.

if {$::env(VIEW) eq "lef"} {
    read_db $::env(VIEW_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    exit
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

read_spef $::env(VIEW_SPEF)

set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

if {$::env(VIEW) eq "liberty"} {
    if {[info exists ::env(VIEW_SETTINGS)]} {
        source $::env(VIEW_SETTINGS)
    }
    write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_FILE)
} else {
    write_sdc -no_timestamp $::env(VIEW_FILE)
}
