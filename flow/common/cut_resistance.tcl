# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so extraction in the flow
# leaves the vias out while sign-off counts them. A clock net with a long,
# via-heavy branch then reads 40 ps of slew less than at sign-off. Each cut
# layer takes the platform's via resistance, which stays in the database
# for every later extraction.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set tech [ord::get_db_tech]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
