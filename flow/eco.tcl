# ECO on a routed layout, against setup, hold and limits on extracted wires

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed database of the base variant; the result is this variant's routed stage
read_db $::env(ECO_SOURCE)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set spef $::env(RESULTS_DIR)/5_4_eco.spef
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set slew_margin $::env(ECO_SLEW_MARGIN)

# The kit has one set of extraction rules, so every corner reads the same parasitics.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Misses against the repair margins: {setup hold limits}
proc misses {setup_margin hold_margin} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    # Limits are counted with the held ports released, as sign-off reads them.
    if {[info exists ::env(ECO_SLEW_HELD_PORTS)]} {
        foreach port $::env(ECO_SLEW_HELD_PORTS) {
            unset_case_analysis [get_ports $port]
        }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
    if {[info exists ::env(ECO_SLEW_HELD_PORTS)]} {
        read_sdc $::env(ECO_SDC_FILE)
        set_propagated_clock [all_clocks]
    }
    puts [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; slew, load and fanout misses %d" \
              $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
              $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]] $limits]
    return [list [expr {$setup < $setup_margin}] [expr {$hold < $hold_margin}] [expr {$limits > 0}]]
}

# Pins and places of each net, to find the nets whose wires no longer fit
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# An output port's net drives the port alone. Repairs had hung the unit's own logic on four port nets
# (lch0_valid, prd0_ready, prd1_ready, scan_out[34] on R38), so the board's load on such a port
# slowed that logic too, and the Liberty views, which put every other output at its load limit while
# they time one, gave lch0_first and lch0_last, behind lch0_valid, arcs 305.6 ps above the netlist's at
# SS. A copy of the port's driver, a combinational cell fed by the same nets, takes the inner loads.
proc shared_output_nets {block} {
    set shared {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend shared $bterm
                break
            }
        }
    }
    return $shared
}

proc split_output_nets {block} {
    foreach bterm [shared_output_nets $block] {
        set net [$bterm getNet]
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set port [$bterm getName]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 1} {
            error "ECO: the net of output $port has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            error "ECO: output $port is driven by the register [$inst getName] and has inner loads"
        }
        set name port_split_[regsub -all {[^A-Za-z0-9_]} $port _]
        set copy [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set inner [odb::dbNet_create $block ${name}_net]
        [$copy findITerm [[$driver getMTerm] getName]] connect $inner
        foreach load $loads {
            $load disconnect
            $load connect $inner
        }
        $copy setOrient [$inst getOrient]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        puts "ECO: [llength $loads] inner loads of output $port moved from [$inst getName] ([$master getName]) to $name"
    }
}

extract $spef
puts "Before the ECO:"
# Rounds: hold buffers and rerouting can leave setup misses that a further round repairs.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [misses $setup_margin $hold_margin] setup_miss hold_miss limit_miss

    # Sign-off's extraction reads slews up to 5% above this one, so slews are repaired against the
    # limit less the margin in the first round.
    if {$round == 1 && $slew_margin > 0} {
        set limit_miss 1
    }
    set shared_miss [expr {[llength [shared_output_nets [ord::get_db_block]]] > 0}]
    if {!($setup_miss || $hold_miss || $limit_miss || $shared_miss)} {
        puts "ECO: nothing to repair in round $round"
        break
    }

    set block [ord::get_db_block]
    remove_fillers
    set before [net_pins $block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # A full global route after the repairs, where asked, in place of an incremental session
    set full_route [expr {[info exists ::env(ECO_FULL_GLOBAL_ROUTE)] && $::env(ECO_FULL_GLOBAL_ROUTE)}]
    if {!$full_route} {
        global_route -start_incremental
    }
    foreach settings {REPAIR_SETTINGS_TCL ECO_SETTINGS_TCL} {
        if {[info exists ::env($settings)]} {
            source $::env($settings)
        }
    }
    if {$limit_miss} {
        # Sign-off also reads slews on nets that case analysis holds constant, such as the scan
        # enable's, which timing here leaves without transitions; they are repaired unheld.
        if {[info exists ::env(ECO_SLEW_HELD_PORTS)]} {
            foreach port $::env(ECO_SLEW_HELD_PORTS) {
                unset_case_analysis [get_ports $port]
            }
        }
        set length {}
        if {[info exists ::env(MAX_WIRE_LENGTH)]} {
            set length [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
        }
        repair_design -slew_margin $slew_margin -case_ports -verbose {*}$length
        if {[info exists ::env(ECO_SLEW_HELD_PORTS)]} {
            read_sdc $::env(ECO_SDC_FILE)
            set_propagated_clock [all_clocks]
        }
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin $setup_margin -verbose
    }
    # Hold options of the router's own, where its settings above name any
    if {$hold_miss} {
        set hold_options [expr {[info exists ::eco_hold_options] ? $::eco_hold_options : {}}]
        if {[info exists ::env(HOLD_CELLS)]} {
            unset_dont_use $::env(HOLD_CELLS)
        }
        repair_timing -hold -hold_margin $hold_margin {*}$hold_options -verbose
        if {[info exists ::env(HOLD_CELLS)]} {
            set_dont_use $::env(HOLD_CELLS)
        }
    }

    # after the repairs of the round, which may hang logic on a port's net again
    split_output_nets $block

    # Sign-off reads hold on paths from ports and from the slices' pins up to 15 ps below this
    # timing, so each such end under its own margin gets a buffer in front, in up to two rounds.
    if {[info exists ::env(ECO_BOUNDARY_HOLD_MARGIN)]} {
        for {set pass 0} {$pass < 2} {incr pass} {
            set ends {}
            foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_BOUNDARY_HOLD_MARGIN) \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set start [get_full_name [get_property $path startpoint]]
                set cell [get_cells -quiet -of_objects [get_pins -quiet $start]]
                if {[llength [get_ports -quiet $start]] || ([llength $cell] && [[sta::sta_to_db_inst $cell] isBlock])} {
                    lappend ends [get_full_name [get_property $path endpoint]]
                }
            }
            puts "ECO: [llength $ends] ends from ports and blocks under the boundary hold margin"
            foreach end [lsort -unique $ends] {
                insert_buffer -load_pins [list $end] -buffer_cell $::env(ECO_HOLD_BUFFER) -buffer_name boundary_hold
            }
            if {![llength $ends]} {
                break
            }
        }
    }
    # Only new and resized cells are legalized; the others stay, and so do their wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Changed nets lose their wires and are routed again; the others keep theirs.
    set changed 0
    dict for {name pins} [net_pins $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "ECO: $changed nets to route again"

    # The end of an incremental route hands the router parts of the old wires of the nets whose
    # pins changed, and it went on from them: new two-pin nets kept the branches to their former
    # loads, up to nine times their span. A full global route leaves them nothing to go on from.
    if {$full_route} {
        global_route -allow_congestion {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
    } else {
        global_route -end_incremental
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "ECO: the design has unrouted nets"
    }

    extract $spef
    puts "After round $round of the ECO:"
}
misses $setup_margin $hold_margin
set shared [shared_output_nets [ord::get_db_block]]
if {[llength $shared]} {
    error "ECO: [llength $shared] output nets still drive inner loads ([[lindex $shared 0] getName] ...)"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
