# Hold delay only on the ends that miss the margin
set hold_options {-hold_missed_only}

# With the slow corner loaded beside the fast one, hold repair takes no cell
# to a smaller size.
set guarded_hold_options {-hold_missed_only -skip_size_down}

# Setup repair of a few port ends, where area is cheap
proc port_setup_options {} {
  set_opt_config -area_per_period 30
}
