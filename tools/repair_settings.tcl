# Repair settings of laypnr for the top
# Where a few ends stay out of reach, repair goes on and closes the others instead of stopping early.
set_opt_config -close_reachable 1

# Cell area counts for little in the top (over 500% of its cells' area is free), so repair may spend
# more of it on the period, and runs its longer rounds: the launch muxes missed setup by 44 ps after
# routing with the defaults.
set_opt_config -area_per_period 20 -effort high
