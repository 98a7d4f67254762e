set rxp_mode shift
source [file join [file dirname [info script]] rxp_slice.sdc]
