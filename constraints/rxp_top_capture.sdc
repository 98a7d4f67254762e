set rxp_mode capture
source [file join [file dirname [info script]] rxp_top.sdc]
