# Parasitics of the routed DEF, extracted by OpenROAD with the platform's rules and per-cut via resistances, as the
# sign-off extracts them. The flow's own SPEF comes from the router's extraction, which put a lane tree's lockup
# latch 12 ps earlier on layout k9.
foreach name {CHECK_LEFS CHECK_DEF CHECK_RCX_RULES CHECK_SPEF_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "cannot run: $name is not set"
    exit 2
  }
}
foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $::env(CHECK_SPEF_OUT)
