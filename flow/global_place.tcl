# Timing-driven global placement
source $::env(FLOW_DIR)/setup.tcl

read_constraints $::env(FUNC_SDC)
set_parasitic_estimates
apply_dont_use 0
check_endpoints

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

stage_done
