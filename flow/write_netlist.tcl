# Netlist of a saved stage, without the tap cells
read_db $::env(NETLIST_FROM)
set block [ord::get_db_block]

# Ports left out of a copy for comparison with the RTL; their nets stay inside
if {[info exists ::env(NETLIST_PORTS_OFF)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(NETLIST_PORTS_OFF) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                break
            }
        }
    }
}

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lappend taps [[$inst getMaster] getName]
    }
}
set options {}
if {[llength $taps]} {
    set options [list -remove_cells [lsort -unique $taps]]
}
write_verilog {*}$options $::env(NETLIST_TO)
