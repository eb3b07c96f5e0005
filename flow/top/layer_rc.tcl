# M8 and M9 resistance
# The platform gives the two supply layers none, and the drop analysis of the final report
# stops on them (PSM-0021); these are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.447e-3
set_layer_rc -layer M9 -resistance 8.895e-3
