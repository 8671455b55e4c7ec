set top $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set output $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, lvt first
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}

# macros last, since the first library sets the time unit
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [string map {LVT L SLVT SL RVT R} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# cells the flow cannot use or scan
set_dont_use $::env(SYNTH_DONT_USE)

# The swap to scan flops after synthesis costs each path about 20 ps that the estimate cannot see,
# so paths are built 5% longer than the layout's derate.
set_layout_estimate -figures {derate 0.05}

# Registers as written, with the logic between them free in form, which leaves fewer inverters behind the QN
# outputs. set_keep_registers holds each register under its own name and true value, because the sign-off RTL
# check pairs registers by value: a stored complement passes eqcheck but fails that check.
set_register_policy free
set_keep_registers
set_design_rules -same_polarity -keep_macros

# sources from the file list, paths from the project root
set sources {}
set includes {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    lappend includes {*}[split [string trimright $folder +] +]
  } elseif {[regexp {^-I(.*)$} $line -> folder]} {
    lappend includes $folder
  } else {
    lappend sources $line
  }
}
close $list

set options [list -top $top -parameter NUM_CLASSES=$::env(SYNTH_NUM_CLASSES)]
foreach folder $includes {
  lappend options -include $folder
}
read_rtl {*}$options {*}$sources
# the constraints source the port-budget helpers of the sign-off installation
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock muxes and gates stay as instantiated
set_dont_touch [get_cells -quiet {*clock_mux.u_*}]
set_dont_touch [get_cells -quiet {*u_gate*.u_icg}]

set stage_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  lappend stage_options -stages $::env(SYNTH_STAGES)
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stage_options

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $output
