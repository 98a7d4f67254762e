# EXTRACTION FROM DEF
# Run by OpenROAD on a DEF that the router wrote: the layout is read anew
# from the DEF and the LEFs, the cut layers get the kit's resistances, and
# the parasitics are extracted with the kit's rules. This is the reading
# that sign-off's timing takes. The router's own extraction of its database
# reads the top's clock nets lighter: on top run 50, 25.5 against 27.2 fF on
# one trunk net, and the input ends that missed hold at the fast corner
# 11.7 ps better on average.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] cut_resistance.tcl]
rxp_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
