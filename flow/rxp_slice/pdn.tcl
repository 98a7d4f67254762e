# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Rails on M1 and M2, M5 straps across them, and M6 straps that are the
# slice's supply pins for the top's M7.
#
# The M6 pairs stand at equal distances from the core's lower and upper
# edges, so that the top rows are fed from as close as the bottom ones. The
# pattern is found from the core's height: with the first pair 0.513 um
# offset, its lower edge stood 0.753 um above the core (slice run 15), and
# the top rows, 4 um from the last pair, held the worst drop (2.92 mV).
set m6_pitch 5.4
set m6_pair [expr {2 * 0.288 + 0.096}]
set core_box [[ord::get_db_block] getCoreArea]
set core_height [expr {([$core_box yMax] - [$core_box yMin]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set m6_count [expr {int(floor(($core_height - $m6_pair) / $m6_pitch)) + 1}]
set m6_gap [expr {($core_height - ($m6_count - 1) * $m6_pitch - $m6_pair) / 2.0}]
set m6_offset [format %.3f [expr {$m6_gap - (0.753 - 0.513)}]]
utl::info FLW 961 "M6 supply pairs: $m6_count, $m6_gap um from each core edge, offset $m6_offset"
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The macros' supply pins are M4 bars across the whole macro, reached from the
# M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# The register file draws more than the other macros from a width of 8.4 um,
# so it gets M5 straps at 1.08 um of its own. With the core's straps alone its
# current rises through too few M5-M6 vias.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
