# Functional ECO on the routed top of release 1.1: a mask packet that repeats the applied mask
# reads as a zero mask, which changes nothing

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set record [open $::env(ECO_RECORD) w]
set spef $::env(RESULTS_DIR)/5_5_function_eco.spef

proc note {text} {
    puts "ECO: $text"
    puts $::record $text
}

# The kit has one set of extraction rules, so every corner reads the same parasitics.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Worst slacks through the pins of the new cells and the drivers of the changed nets, and the
# limit misses of the whole design
proc changed_slacks {} {
    set pins {}
    foreach inst [new_insts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins $pins] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
    return [list $setup $hold $limits]
}

proc slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
    return [list $setup $hold $limits]
}

# Registers by name, with the brackets of their bus bits escaped as in the database
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set plain [string map {\\ ""} [$inst getName]]
        if {[string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "ECO: [$inst getName] drives no net"
}

# A buffer or inverter passes one input on; an inverter flips the polarity.
proc repeater {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
        return 0
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return 1
    }
    return -1
}

# Registers and ports in the fan-out cone of a cell
proc cone_ends {inst} {
    set seen [dict create [$inst getName] 1]
    set ends {}
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} {
                    lappend ends port
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set sink [$load getInst]
                    if {[dict exists $seen [$sink getName]]} continue
                    dict set seen [$sink getName] 1
                    if {[[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]} {
                        lappend ends [string map {\\ ""} [$sink getName]]
                    } else {
                        lappend next $sink
                    }
                }
            }
        }
        set front $next
    }
    return $ends
}

# A load is on the record data path when its cone reaches a write column, and on the packet
# decode otherwise. One cone that reaches both can't be split here.
proc load_kind {inst} {
    set data 0
    set decode 0
    foreach end [cone_ends $inst] {
        if {[string match "u_router/gen_column*" $end]} {
            incr data
        } else {
            incr decode
        }
    }
    if {$data && $decode} {
        return both
    }
    return [expr {$data ? "data" : "decode"}]
}

# Decode loads of a register output, followed through buffers and inverters: {iterm polarity} pairs,
# polarity 1 where the load sees the inverted register value. Scan inputs of other registers stay.
proc decode_loads {net polarity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        set flip [repeater $inst]
        if {$flip < 0} {
            set kind [load_kind $inst]
            if {$kind eq "both"} {
                error "ECO: [$inst getName] feeds both the write columns and the packet decode"
            }
            if {$kind eq "decode"} {
                lappend loads [list $iterm $polarity]
            }
            continue
        }
        set kind [load_kind $inst]
        if {$kind eq "decode"} {
            lappend loads [list $iterm $polarity]
        } elseif {$kind eq "both"} {
            lappend loads {*}[decode_loads [output_net $inst] [expr {$polarity ^ $flip}]]
        }
    }
    return $loads
}

# A net with the register's own value: the register's inverted output through one inverter,
# or NULL where the register has none
proc true_net {register} {
    foreach iterm [[output_net $register] getITerms] {
        if {[$iterm isInputSignal] && [repeater [$iterm getInst]] == 1} {
            return [output_net [$iterm getInst]]
        }
    }
    return NULL
}

# New cells, each with the place it should go
set new_cells {}

# The new cells that still stand; the repair may remove some
proc new_insts {} {
    set insts {}
    foreach name $::new_cells {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    return $insts
}
set targets [dict create]

proc load_centre {loads} {
    set x 0
    set y 0
    foreach load $loads {
        lassign [[[lindex $load 0] getInst] getLocation] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
proc cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $name
    dict set ::targets $name $::target
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

set db [ord::get_db]

# Nets whose pins change, to be routed again
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Slack of the start, on its own extracted wires
extract $spef
set start_slacks [slacks]

# The decode's loads of each field bit, found before any cell is added, and the mean place of
# each port's loads, where that port's compare goes
set field_loads [dict create]
foreach port {0 1} {
    set x 0
    set y 0
    set count 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set loads [decode_loads [output_net [register "u_router/route_beat\[$port\]\[[expr {8 + $bit}]\]"]] 1]
        if {![llength $loads]} {
            error "ECO: field bit $bit of port $port has no decode load"
        }
        foreach load $loads {
            lassign $load iterm polarity
            if {$polarity != 0} {
                error "ECO: [[$iterm getInst] getName] takes field bit $bit of port $port inverted"
            }
            lassign [[$iterm getInst] getLocation] lx ly
            set x [expr {$x + $lx}]
            set y [expr {$y + $ly}]
            incr count
        }
        dict set field_loads $port $bit $loads
    }
    dict set anchor $port [list [expr {$x / $count}] [expr {$y / $count}]]
    note [format "port %d: %d decode loads of the mask field around %.1f %.1f um" $port $count \
              [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
}

global_route -start_incremental

# Applied mask, through a buffer beside each register, since the registers' own outputs are weak
# and the compares lie 90 to 140 um away
set mask_copy {}
for {set bit 0} {$bit < 8} {incr bit} {
    set reg [register "u_config/mask\[$bit\]"]
    set target [$reg getLocation]
    set net [new_net mask_copy_$bit]
    cell BUFx6f_ASAP7_75t_R mask_copy_buffer_$bit [list A [output_net $reg] Y $net]
    touch [output_net $reg]
    lappend mask_copy $net
}

foreach port {0 1} {
    # The compare takes the route register's bits from a branch of their own, buffered beside the
    # register: the decode's own copy of the field comes through the write columns' buffer tree,
    # up to 200 ps later, and the decode has 136 ps to spare at its worst input.
    set early {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set reg [register "u_router/route_beat\[$port\]\[$bit\]"]
        set target [$reg getLocation]
        set net [new_net mask_repeat_${port}_bit_$bit]
        if {$bit < 8 && $bit != 1} {
            cell INVx4_ASAP7_75t_SL mask_repeat_${port}_tap_$bit [list A [output_net $reg] Y $net]
        } else {
            cell BUFx6f_ASAP7_75t_SL mask_repeat_${port}_tap_$bit [list A [output_net $reg] Y $net]
        }
        touch [output_net $reg]
        lappend early $net
    }

    set target [dict get $anchor $port]

    # A field bit differs from the mask bit: both registers' inverted outputs
    set differ {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set net [new_net mask_repeat_${port}_differ_$bit]
        cell XOR2x2_ASAP7_75t_SL mask_repeat_${port}_compare_$bit [list A [lindex $early [expr {8 + $bit}]] B [lindex $mask_copy $bit] Y $net]
        lappend differ $net
    }

    # keep: the field passes unless the packet repeats the applied mask, that is unless every
    # field bit equals the mask and the opcode is 0x02 (bit 1 set, inverted above, the others clear)
    set terms [concat $differ [lrange $early 0 7]]
    set parts {}
    foreach part {differ_low differ_high opcode_low opcode_high} first {0 4 8 12} {
        set net [new_net mask_repeat_${port}_$part]
        cell OR4x2_ASAP7_75t_SL mask_repeat_${port}_${part}_or [list A [lindex $terms $first] B [lindex $terms [expr {$first + 1}]] \
            C [lindex $terms [expr {$first + 2}]] D [lindex $terms [expr {$first + 3}]] Y $net]
        lappend parts $net
    }
    # in two copies, each for four of the gates
    set keep {}
    foreach half {0 1} {
        set net [new_net mask_repeat_${port}_keep_$half]
        cell OR4x2_ASAP7_75t_SL mask_repeat_${port}_keep_or_$half [list A [lindex $parts 0] B [lindex $parts 1] \
            C [lindex $parts 2] D [lindex $parts 3] Y $net]
        lappend keep $net
    }

    # The decode's loads of each field bit move to the gated bit; the write columns keep theirs.
    for {set bit 0} {$bit < 8} {incr bit} {
        set loads [dict get $field_loads $port $bit]
        set field [[lindex [lindex $loads 0] 0] getNet]
        set target [load_centre $loads]
        set gated [new_net mask_field_${port}_$bit]
        cell AND2x6_ASAP7_75t_SL mask_field_${port}_${bit}_gate [list A $field B [lindex $keep [expr {$bit / 4}]] Y $gated]
        touch $field
        foreach load $loads {
            set iterm [lindex $load 0]
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $gated
            note "port $port field bit $bit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to the gated bit"
        }
    }
}
note "[llength $new_cells] cells added"

# The ECO's own constraints name the new cells.
read_sdc $::env(ECO_EXTRA_SDC_FILE)
set_propagated_clock [all_clocks]

# Placement: each new cell goes to the free sites nearest its aim, in place of filler cells, so
# that no start cell moves. The gaps left over get fillers again at the end.

# Free spans of each row: runs of abutting fillers, {x0 x1 y orient}
proc collect_spans {} {
    set ::fillers [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        dict lappend ::fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName] [$inst getOrient]]
    }
    set ::spans {}
    dict for {y row} $::fillers {
        set start -1
        foreach filler [lsort -integer -index 0 $row] {
            lassign $filler x0 x1 name filler_orient
            if {$start >= 0 && $x0 == $end} {
                set end $x1
                continue
            }
            if {$start >= 0} {
                lappend ::spans [list $start $end $y $orient]
            }
            set start $x0
            set end $x1
            set orient $filler_orient
        }
        lappend ::spans [list $start $end $y $orient]
    }
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set removed_fillers [dict create]

proc place_on_fillers {inst tx ty} {
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_cost 0
    set index 0
    foreach span $::spans {
        lassign $span x0 x1 y orient
        if {$x1 - $x0 >= $width && abs($y - $ty) < 40000} {
            set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
            set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
            set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
            if {$best < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_x $x
            }
        }
        incr index
    }
    if {$best < 0} {
        error "ECO: no free span for [$inst getName]"
    }
    lassign [lindex $::spans $best] x0 x1 y orient
    set x $best_x
    foreach filler [dict get $::fillers $y] {
        lassign $filler fx0 fx1 name
        if {$fx1 > $x && $fx0 < $x + $width && ![dict exists $::removed_fillers $name]} {
            dict set ::removed_fillers $name 1
            odb::dbInst_destroy [$::block findInst $name]
        }
    }
    set ::spans [lreplace $::spans $best $best [list $x0 $x $y $orient] [list [expr {$x + $width}] $x1 $y $orient]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    note [format "%s (%s) at %.3f %.3f um, %.1f um from its aim" [$inst getName] \
              [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_cost / 1000.0}]]
}

collect_spans
note "[llength $spans] free spans of filler cells"
foreach inst [new_insts] {
    place_on_fillers $inst {*}[dict get $targets [$inst getName]]
}
note "[dict size $removed_fillers] filler cells removed"

# Only the changed nets lose their wires and are routed again.
proc route_changed {} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
}

# Repair of the new cells and the changed nets alone: every other cell and net is held.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

proc repair_changed {round} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins [net_pins]
    set free_cells [lmap inst [new_insts] {$inst getName}]
    set free_nets {}
    foreach name [dict keys $::touched] {
        if {[$::block findNet $name] ne "NULL"} {
            lappend free_nets $name
        }
    }
    foreach inst [new_insts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend free_nets [[$iterm getNet] getName]
            }
        }
    }
    # Start cells are locked as well, so that the repair's own legalizing moves none of them.
    set status [dict create]
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $free_cells [$inst getName]] < 0} {
            dict set status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
            $inst setPlacementStatus LOCKED
        }
    }
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells $free_cells]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets [lsort -unique $free_nets]]

    global_route -start_incremental
    foreach settings {REPAIR_SETTINGS_TCL ECO_SETTINGS_TCL} {
        if {[info exists ::env($settings)]} {
            source $::env($settings)
        }
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set_dont_use $::env(HOLD_CELLS)
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    dict for {name held} $status {
        set inst [$::block findInst $name]
        lassign $held placement location
        if {[$inst getLocation] ne $location} {
            error "ECO: the repair moved the start cell $name"
        }
        $inst setPlacementStatus $placement
    }

    # New cells of the repair, and new cells that it resized, go to free sites near where the
    # repair put them.
    collect_spans
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]} {
            if {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
                && [$inst getPlacementStatus] ne "NONE"} continue
            if {[lsearch -exact $free_cells $name] < 0} {
                error "ECO: the repair changed the start cell $name"
            }
        } else {
            lappend ::new_cells $name
            note "round $round: [[$inst getMaster] getName] $name added by the repair"
        }
        lappend moved $inst
    }
    foreach inst $moved {
        place_on_fillers $inst {*}[$inst getLocation]
    }
    dict for {name list} [net_pins] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $list} {
            if {[$::block findNet $name] ne "NULL"} {
                dict set ::touched $name [$::block findNet $name]
            }
        }
    }
    note "round $round: [llength $moved] cells added or resized by the repair"
    route_changed
}

# Detailed routing of the changed nets and extraction
proc finish_round {} {
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_function_eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "ECO: the design has unrouted nets"
    }
    extract $::spef
}

# Fillers that overlap a cell, where the placer's view of the rows was older than the last moves
proc remove_overlapping_fillers {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        dict lappend cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
    set removed 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        if {![dict exists $cells $y]} continue
        set x1 [expr {$x + [[$inst getMaster] getWidth]}]
        foreach cell [dict get $cells $y] {
            lassign $cell cx0 cx1
            if {$cx1 > $x && $cx0 < $x1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

note "[dict size $touched] nets changed their pins, and [llength $new_cells] nets are new"
route_changed
finish_round

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {1} {incr round} {
    lassign [changed_slacks] setup hold limits
    report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst [new_insts] {$inst getName}]]] \
        -format full -fields {slew cap fanout} -digits 1
    note [format "round %d: through the changed logic setup %.1f ps, hold %.1f ps; %d limit misses in all" \
              $round $setup $hold $limits]
    if {$round > $rounds || ($setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)
                             && $limits <= [lindex $start_slacks 2])} {
        break
    }
    repair_changed $round
    finish_round
}

# The gaps beside the new cells get fillers again; the rest of the core is full.
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set overlapping [remove_overlapping_fillers]
if {$overlapping} {
    filler_placement $::env(FILL_CELLS)
    set overlapping [remove_overlapping_fillers]
}
note "[expr {[llength [$block getInsts]] - $before}] filler cells added in the gaps, $overlapping left out over cells"
global_connect
check_placement -verbose

lassign $start_slacks setup hold limits
note [format "start: setup %.1f ps, hold %.1f ps, %d limit misses" $setup $hold $limits]
lassign [slacks] setup hold limits
note [format "end: setup %.1f ps, hold %.1f ps, %d limit misses" $setup $hold $limits]
lassign [changed_slacks] setup hold limits
note [format "end, through the changed logic: setup %.1f ps, hold %.1f ps" $setup $hold]
foreach inst [new_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            note [format "%s: setup slack %s ps, hold slack %s ps" [get_full_name $pin] \
                      [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
}

close $record
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
