set rxp_mode func
source [file join [file dirname [info script]] rxp_top.sdc]
