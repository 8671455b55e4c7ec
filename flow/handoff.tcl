# Each corner's view is written in a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output. The constraints are the hand-off SDC of the mode and corner without its driving
# cells, so that no model counts them on top of the chip's own drivers.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# the model holds the tree's own latency, not that of the source
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
