# The technology LEF gives the cut layers no resistance, so extraction would leave every via out. Each cut layer
# takes the resistance per cut that the platform's RC settings give the estimates (kohm there, ohm here).
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_layers 0
foreach line [split [read $rc_settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 970 "cut layer $name of the RC settings is not in the technology"
    }
    $layer setResistance [expr {$resistance * 1000.0}]
    incr cut_layers
  }
}
close $rc_settings
if {$cut_layers == 0} {
  utl::error FLW 971 "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
