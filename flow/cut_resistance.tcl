# CUT RESISTANCE
# The technology LEF gives the cut layers no resistance, so a database read
# from DEF and LEF would count every via as a short in extraction. The kit's
# RC file gives each cut layer its resistance (kOhm there, Ohm in the
# database); rxp_cut_resistance sets those on the database's cut layers,
# as sign-off's extraction does.
proc rxp_cut_resistance {} {
  set tech [ord::get_db_tech]
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 990 "cut layer $name of the RC file is not in the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {!$count} {
    utl::error FLW 991 "the RC file gives no cut layer a resistance"
  }
}
