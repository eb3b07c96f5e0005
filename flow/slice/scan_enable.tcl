# scan_en tree
# Repair leaves the net of an input under case analysis alone unless told, and scan_en reaches every
# scan flop and clock gate.
repair_design -case_ports
