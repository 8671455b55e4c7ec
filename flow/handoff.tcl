# Each corner's view is written in a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output. The constraints have no driving cells, which the model would count into
# every arc from a port.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# the model holds the tree's own latency, not that of the source
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(HANDOFF_CORNER) $::env(HANDOFF_LIB)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
