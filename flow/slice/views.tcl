# Hand-off views of the routed slice, one view a session
# VIEW is lef, or liberty for the one corner in CORNERS. A session with several corners would give
# every Liberty view the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

if {$::env(VIEW) eq "lef"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
} else {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb

    # The views' SDC has no set_driving_cell: the model would count the clock port's driver into every arc.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_propagated_clock [all_clocks]
    write_timing_model -library_name rgu_slice_$::env(CORNERS) $::env(VIEW_FILE)
}
