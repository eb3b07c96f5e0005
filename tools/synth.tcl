# Synthesis of one level with gatesyn
#   gatesyn tools/synth.tcl -top NAME -out DIR -sdc FILE [-blackbox MODULE] [-keep MODULE] [-threads N] FILES..

set top ""
set out ""
set sdc ""
set blackboxes {}
set kept {}
set threads 6
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -top      { set top [lindex $argv [incr i]] }
        -out      { set out [lindex $argv [incr i]] }
        -sdc      { set sdc [lindex $argv [incr i]] }
        -blackbox { lappend blackboxes [lindex $argv [incr i]] }
        -keep     { lappend kept [lindex $argv [incr i]] }
        -threads  { set threads [lindex $argv [incr i]] }
        default   { lappend sources $word }
    }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl -top NAME -out DIR -sdc FILE \[-blackbox M\] \[-keep M\] \[-threads N\] FILES.."
}
file mkdir $out
set_thread_count $threads

# ASAP7 at SS: LVT first, since the first library gives the units and the flops
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}

# The SRAM's view is in ns and must come last
lappend libs $platform/lib/NLDM/fakeram_256x64.lib
read_liberty {*}$libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x64.lef

# Cells barred
# DFFHQx4 and the other flops below have no scan twin, and the layout swaps every flop for SDFH later.
# The small xp cells stay barred as in the layout flow, where they crowd the pins.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx*
}

read_rtl -top $top {*}$sources
foreach module $blackboxes {
    read_rtl -blackbox $module
}
if {[llength $kept]} {
    set_keep_hierarchy {*}$kept
}

# Registers as written
# Equal or constant registers stay, and none stores its complement, so that the register check
# against the RTL and the scan swap see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Clock gates on enabled registers
# The inferred gate's test enable comes out tied low; the scan step joins it to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $sdc

# Hand-placed gates
set hand_gates [get_cells -hierarchical *u_icg]
if {[llength $hand_gates]} {
    set_dont_touch $hand_gates
}

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_results
