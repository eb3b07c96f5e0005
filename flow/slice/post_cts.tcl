# Port budgets against the built tree
# The SDC is read again once the tree stands, so that its port delays count from the mean clock
# arrival at the registers; timing is repaired only then.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
