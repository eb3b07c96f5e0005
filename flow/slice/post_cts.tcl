# Port budgets against the built tree
# The SDC is read again once the tree stands, so that its port delays count from the mean clock
# arrival at the registers; timing is repaired only then.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# Gates of the RTL
# The slice, bank and group gates are instances of rgu_clock_gate; repair must keep them as they are.
set hand_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *.u_icg [$inst getName]]} {
        $inst setDoNotTouch 1
        incr hand_gates
    }
}
puts "Clock gates of the RTL kept: $hand_gates"

# Setup, then hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
