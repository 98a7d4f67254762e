# Hold delay only on the ends that miss the margin
set hold_options {-hold_missed_only}

# Setup repair of a few port ends, where area is cheap
proc port_setup_options {} {
  set_opt_config -area_per_period 30
}
