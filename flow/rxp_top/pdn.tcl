# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own cells get the slice's grid: M1 and M2 rails, M5 and M6
# straps. M7 straps cross the whole top and feed the slices' M6 pins. M8 and
# M9 form the mesh under the bumps, whose M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
# Wires of M8 and M9 over 1 um wide need 1 um to their neighbours along a
# run of 1.8 um or more, so the pairs stand 1.0 um apart.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between these layers break the cut spacing, so the cuts
# are given their pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The top's straps stop 1 um short of each slice. Without that gap the M6
# straps of the payload strip ended 0.1 um from the slice's west pins and an
# M7 strap lay over them, and the router shorted 32 pin wires to VSS.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rxp_slice -halo {1 1 1 1}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAMS
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_64x256} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
