# Spare clusters for metal-only fixes, shared by the slice and the top
# Run after global placement and before the scan stitch, so that the spare flops join the chains
# and are sinks of the clock tree when it is built. The clusters go on a grid in each stretch of
# core that no macro covers, close enough that every point of it lies within the plan's distance
# of a cluster centre, less a margin for the rows and taps that the cells must fit between.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)

# Plan
set plan_distance 0
set plan_clusters 0
set contents {}
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" || [lindex $words 0] ne $level} continue
    if {[llength $words] == 3} {
        set plan_[lindex $words 1] [lindex $words 2]
    } else {
        lappend contents [lrange $words 1 3]
    }
}
close $plan
if {$plan_distance <= 0 || $plan_clusters <= 0 || [llength $contents] == 0} {
    utl::error FLW 960 "no spare plan for level $level in $::env(SPARE_PLAN)"
}

# Regions
# Rows of one extent that follow each other make a region: the bands and strips between rows of
# macros, and the channels and margins beside them.
set margin 3.0
set reach [expr {$plan_distance - $margin}]
set extents {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend extents [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set regions {}
foreach extent [lsort -integer -index 1 [lsort -integer -index 0 $extents]] {
    lassign $extent x0 y0 x1 y1
    set joined 0
    for {set r 0} {$r < [llength $regions]} {incr r} {
        lassign [lindex $regions $r] rx0 ry0 rx1 ry1
        if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
            lset regions $r 3 $y1
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend regions $extent
    }
}
set regions [lmap region $regions {lmap value $region {expr {$value / double($dbu)}}}]

# Cluster centres
# The fewest columns and rows of clusters that keep half the grid step's diagonal within reach
set centres {}
foreach region $regions {
    lassign $region x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set rows 1} {$rows <= 64} {incr rows} {
        set half_y [expr {$height / (2.0 * $rows)}]
        if {$half_y >= $reach} continue
        set columns [expr {int(ceil($width / (2.0 * sqrt($reach * $reach - $half_y * $half_y))))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }
    utl::info FLW 961 [format "spare region %.1f %.1f %.1f %.1f um: %d by %d clusters" $x0 $y0 $x1 $y1 $columns $rows]
}
if {[llength $centres] != $plan_clusters} {
    utl::error FLW 962 "the floorplan gives [llength $centres] spare clusters and the plan $plan_clusters"
}

# Rows and what is fixed in them
# Taps, macros, hard blockages and earlier spares are fixed. The rest is only placed globally yet and
# is legalized round the clusters later.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set ::spare_row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# The flow sources hooks inside a procedure, so the procedures below share these as globals.
proc occupy {box} {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$y0 / $::spare_row_height}]} {$y * $::spare_row_height < $y1} {incr y} {
        lappend ::spare_taken($y) [list $x0 $x1]
    }
}
array unset ::spare_taken
array set ::spare_taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# Supply straps on the low layers block the pins of cells beneath them, and legalization keeps
# cells off them too, so their boxes are taken as well; the rails that follow the rows are not.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] > 3} continue
            if {[$box getDY] > $::spare_row_height} {
                occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free spot in a row nearest to x, or nothing
proc free_spot {row x width} {
    lassign $row x0 y0 x1 y1 site
    set key [expr {$y0 / $::spare_row_height}]
    set busy [expr {[info exists ::spare_taken($key)] ? $::spare_taken($key) : {}}]
    set start [expr {$x0 + round(($x - $width / 2 - $x0) / double($site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
        foreach spot [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$spot < $x0 || $spot + $width > $x1} continue
            set free 1
            foreach interval $busy {
                if {[lindex $interval 0] < $spot + $width && [lindex $interval 1] > $spot} {
                    set free 0
                    break
                }
            }
            if {$free} { return $spot }
        }
    }
    return ""
}

# Clock of the spare flops
# The free clock, ahead of every clock gate. Behind a leaf gate, a spare flop keeps its old value
# while the gate is shut, which has nothing in the RTL to match, and equivalence left 23 of the
# slice's 64 undecided. Hung on the slice gate's branch, they reshaped the slice's main tree, and
# a leaf buffer that it put in the west margin raised the drop there to 0.63%.
set free_clock [[$block findBTerm clk] getNet]

# Clusters
# Each cell, widest first, takes the free spot nearest the centre among the rows close to it.
set scan_enable [[$block findBTerm scan_en] getNet]
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set placed 0
set area 0.0
set index 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set cluster [format spare_%02d $index]
    set cx [expr {round($centre_x * $dbu)}]
    set cy [expr {round($centre_y * $dbu)}]
    set near [lrange [lsort -integer -index 0 [lmap row $rows {
        list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $cy) + max(0, [lindex $row 0] - $cx, $cx - [lindex $row 2])}] $row
    }]] 0 39]

    set cells {}
    foreach entry $contents {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 964 "no cell $master_name"
        }
        for {set k 0} {$k < $count} {incr k} {
            set name [expr {$kind in {tielo tiehi} ? "${cluster}_$kind" : "${cluster}_${kind}_$k"}]
            lappend cells [list $name $master [$master getWidth]]
        }
    }

    set members {}
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        lassign $cell name master width
        set best {}
        foreach entry $near {
            lassign $entry offset row
            set spot [free_spot $row $cx $width]
            if {$spot eq ""} continue
            set cost [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $cy) + abs($spot + $width / 2 - $cx)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $spot]
            }
        }
        if {$best eq ""} {
            utl::error FLW 965 "no room for $name near [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] um"
        }
        lassign $best cost row spot
        set inst [odb::dbInst_create $block $master $name]
        lappend members $inst
        $inst setOrient [lindex $row 5]
        $inst setLocation $spot [lindex $row 1]
        $inst setPlacementStatus FIRM
        occupy [list $spot [lindex $row 1] [expr {$spot + $width}] [lindex $row 3]]
        incr placed
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }

    # Ties, clock and scan enable
    set low [odb::dbNet_create $block ${cluster}_lo]
    set high [odb::dbNet_create $block ${cluster}_hi]
    [[$block findInst ${cluster}_tielo] findITerm L] connect $low
    [[$block findInst ${cluster}_tiehi] findITerm H] connect $high


    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        if {[string match TIE* $master_name]} {
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            switch [$mterm getName] {
                CLK { $iterm connect $free_clock }
                SE  { $iterm connect $scan_enable }
                SI  { }
                default { $iterm connect $low }
            }
        }
        # Flops stay free. A flop that may not be touched stops the tree builder and the restitch,
        # and its nets (scan enable, chain links) could no longer be repaired.
        if {![string match SDFH* $master_name]} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] ix iy
        foreach fence $fences {
            lassign $fence region fx0 fy0 fx1 fy1
            if {$ix >= $fx0 && $ix < $fx1 && $iy >= $fy0 && $iy < $fy1} {
                [lindex [$region getGroups] 0] addInst $inst
                break
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr index
}
global_connect
utl::info FLW 966 [format "spare cells: %d clusters, %d cells, %.1f um2" [llength $centres] $placed $area]
