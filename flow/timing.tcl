source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(IBUF_FLOW)/constraints.tcl
estimate_parasitics -placement

# setup is worst at the slow corner, so the design-wide figures are its own
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -format summary -digits 1 >> $report
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
