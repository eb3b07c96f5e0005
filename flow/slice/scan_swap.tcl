# Scan flops and clock gate test enables
# Every flop becomes the SDFH of its size and threshold, with SE on scan_en and SI left for the stitch.
# The flow's own scan_replace crashes on this kit, so the swap is done on the database.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
        # The twin has two pins more, which swapMaster refuses, so the flop is made anew under its own name.
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set flop [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $flop]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name] && ![string match SDFH* $name]} {
        lappend other_flops "[$inst getName] ($name)"
    }
}
if {[llength $other_flops]} {
    utl::error FLW 9011 "flops without a scan twin: [join [lrange $other_flops 0 9] {, }]"
}
puts "Scan swap: $swapped flops to SDFH"

# Synthesis ties the test enable of the clock gates it infers low; scan_en must open them.
set retied 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || [$net getName] eq [$scan_enable getName]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
}

# Tie cells left without loads go
set removed 0
foreach inst [lsort -unique $ties] {
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Clock gates: $retied test enables moved to scan_en, $removed tie cells removed"
