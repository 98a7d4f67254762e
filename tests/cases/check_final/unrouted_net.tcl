# Takes the detailed route off the first signal net with two or more pins.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts "case: wires of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_db $::env(CASE_OUTPUT)
