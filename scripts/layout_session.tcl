proc fail_to_run {message} {
  puts stderr "cannot run: $message"
  exit 2
}

# inputs from the environment, where a missing one ends the session with status 2
foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_MODE CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_to_run "$name is not set"
  }
}
# inputs from the environment, where a missing one ends the session with status 2
foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SPEF CHECK_SDC} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail_to_run "$name names $file, which cannot be read"
    }
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# the constraints source the port-budget helpers of the sign-off installation
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  fail_to_run "the libraries do not give time in ps"
}
