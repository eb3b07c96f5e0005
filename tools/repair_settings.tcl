# Setup repair settings of laypnr for the top
# Where a few ends stay out of reach, repair goes on and closes the others instead of stopping early.
set_opt_config -close_reachable 1
