# Electrical repair, detailed placement and setup repair at SS
source $::env(FLOW_DIR)/setup.tcl

read_constraints $::env(FUNC_SDC)
set_parasitic_estimates
apply_dont_use 0
estimate_parasitics -placement

# Scan enable tree, then slew, capacitance and fanout, then legal sites
source $::env(FLOW_DIR)/scan_enable_tree.tcl
buffer_scan_enable $::env(SCAN_ENABLE) $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_FANOUT)
estimate_parasitics -placement
repair_design_margin
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Setup repair may swap to SLVT. The netlist is LVT from synthesis, and a
# swap is made only on a failing path. SLVT must be allowed before the first
# repair_timing of a session, which fixes the cell choices it works with.
apply_dont_use 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement
estimate_parasitics -placement

set ::env(STAGE_NAME) 6_place
source $::env(FLOW_DIR)/report_place.tcl

stage_done
