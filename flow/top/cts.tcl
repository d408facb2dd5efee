# Top clock tree and strip, balanced to the tiles' registers. Scan order and
# repair follow in flow/cts_repair.tcl, from this stage's database.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/top/tile_clock.tcl

read_constraints $::env(FUNC_SDC)
set_parasitic_estimates
apply_dont_use 1
estimate_parasitics -placement

source $::env(FLOW_DIR)/top/clock_tree.tcl

# Clock wires get their estimates once the clock is propagated
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_tree 7_cts_tree

# leaf drivers at the largest size that still give a slow clock edge
source $::env(FLOW_DIR)/top/clock_split.tcl
if {[split_slow_leaves $::env(CLOCK_SLEW_PS) $::env(CLOCK_BUFFERS)]} {
  estimate_parasitics -placement
}

# The top's registers among themselves, then against the tiles' registers
set skew_goal [expr {$::env(CLOCK_SKEW_PS) * 1e-12}]
advance_late_gates [expr {$skew_goal / 2}] 3
balance_gates $::env(CLOCK_BALANCE_BUFFER) [expr {$skew_goal / 2}] 4
balance_tiles $::env(CLOCK_BALANCE_BUFFER) [tile_insertion $::env(TILE_LIB_SS)] [expr {$skew_goal / 2}] 4
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_tree 7_cts_balanced
report_worst_slack -max
report_worst_slack -min

stage_done
