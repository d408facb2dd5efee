# After the clock tree: scan order by clock arrival, then setup and hold
# repair at SS and FF. Shared by every level, from the tree stage's database.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/scan_restitch.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitic_estimates
apply_dont_use 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

restitch_by_clock_arrival
buffer_shared_outputs $::env(PORT_BUFFER)
estimate_parasitics -placement
report_worst_slack -min

# CLOCK_SLEW_PS: leaf drivers of clock pins above it one size up
if {[info exists ::env(CLOCK_SLEW_PS)] && $::env(CLOCK_SLEW_PS) ne ""} {
    if {[upsize_clock_drivers $::env(CLOCK_SLEW_PS) $::env(CLOCK_BUFFERS)]} {
        detailed_placement
        estimate_parasitics -placement
    }
}
repair_design_margin
repair_function_timing
detailed_placement
estimate_parasitics -placement

repair_shift_hold
detailed_placement
estimate_parasitics -placement

global_connect
check_placement
report_clock_tree 7_cts
set ::env(STAGE_NAME) 7_cts
source $::env(FLOW_DIR)/report_stage.tcl

stage_done
