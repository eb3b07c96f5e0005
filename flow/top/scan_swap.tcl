# Scan flops of the top
# The top swaps its flops as the slice does, and then gives the scan I/O flops their plain masters
# back. They stay out of the chains: each one lengthens a slice chain by itself.
set top_flow [file dirname [file normalize [info script]]]
source $top_flow/../slice/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set restored 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match u_scan_io/* [$inst getName]] || ![regexp {^SDFHx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
        continue
    }
    set flop [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && $pin ni {SE SI} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster DFFHQNx${size}_ASAP7_75t_$vt] $flop]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    incr restored
}
puts "Scan I/O: $restored flops kept plain"
