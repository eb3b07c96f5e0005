# Checks of a placed layout, run by CI

set misses 0
proc report_check {passed name detail} {
    puts [format "%-4s  %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::misses }
}

proc first_lines {lines count} {
    set text [join [lrange $lines 0 [expr {$count - 1}]] "; "]
    if {[llength $lines] > $count} {
        append text " and [expr {[llength $lines] - $count}] more"
    }
    return $text
}

set reports $::env(CHECK_REPORTS)
file mkdir $reports

# Design
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Constraints, one mode and scene each
# A query that finds nothing is only a warning to the timer, so every warning while the SDC is read counts as a miss.
set modes $::env(CHECK_MODES)
foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    set_mode $mode
    set text ""
    if {[catch {tee -variable text [list read_sdc $::env(CHECK_SDC)]} message]} {
        report_check 0 "SDC read, $mode" $message
    } else {
        set warnings [lsearch -all -inline [split $text "\n"] {*WARNING*}]
        report_check [expr {![llength $warnings]}] "SDC read, $mode" \
            [expr {[llength $warnings] ? [first_lines $warnings 4] : "no warnings"}]
    }
    define_scene $mode -mode $mode -liberty $::env(CHECK_LIBS)
}

# Gaps in each mode
foreach mode $modes {
    set_mode $mode
    set text ""
    set clean [tee -variable text {check_setup -verbose}]
    set handle [open $reports/check_setup_$mode.txt w]
    puts $handle $text
    close $handle
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set warnings [lsearch -all -inline [split $text "\n"] {Warning:*}]
    report_check [expr {$clean == 1 && ![llength $warnings]}] "constraints, $mode" \
        [expr {[llength $warnings] ? [first_lines $warnings 3] : "clocks $clocks, no gaps"}]
}

# Legal placement
set placement_report $reports/check_placement.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    set kinds {}
    if {[file exists $placement_report]} {
        set handle [open $placement_report]
        foreach {match kind} [regexp -all -inline {"(\w+)_failures"} [read $handle]] {
            lappend kinds $kind
        }
        close $handle
    }
    report_check 0 "legal placement" "$message: [join $kinds {, }] in $placement_report"
} else {
    report_check 1 "legal placement" "[llength [$block getInsts]] instances"
}

# Macros: fixed, inside the core, on the site and row grid, apart from each other
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    set x [expr {[$box xMin] - [$core xMin]}]
    set y [expr {[$box yMin] - [$core yMin]}]
    if {$x % $site_width || $y % $row_height || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name off the grid at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
report_check [expr {[llength $macros] && ![llength $faults]}] "macros" \
    [expr {[llength $faults] ? [first_lines $faults 4] : "[llength $macros] fixed, in the core, on the grid, apart"}]

# Supply pins on their nets
set power $::env(CHECK_POWER)
set ground $::env(CHECK_GROUND)
set faults {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set wanted [expr {$type eq "POWER" ? $power : $ground}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
        }
    }
}
report_check [expr {$pins && ![llength $faults]}] "supply pins" \
    [expr {[llength $faults] ? "[llength $faults] of $pins: [first_lines $faults 4]" : "$pins on $power and $ground"}]

# Grid continuity of each supply
foreach net [list $power $ground] {
    set grid_report $reports/power_grid_$net.rpt
    file delete $grid_report
    set text ""
    if {[catch {tee -variable text [list check_power_grid -net $net -error_file $grid_report]} message]} {
        set opens [lsearch -all -inline [split $text "\n"] {*Unconnected*}]
        report_check 0 "power grid, $net" "$message: [llength $opens] unconnected, [first_lines $opens 1]"
    } else {
        report_check 1 "power grid, $net" "shapes and instances joined"
    }
}

if {$misses} {
    puts "$misses checks missed"
    exit 1
}
puts "all checks passed"
