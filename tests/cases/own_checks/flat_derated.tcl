# Every late delay tripled, so that setup fails somewhere in each mode
set_timing_derate -late 3.0
