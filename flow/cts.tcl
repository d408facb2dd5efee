# Clock tree from the clock pin, with the clock gates balanced to the registers.
# Scan order and repair follow in flow/cts_repair.tcl, from this stage's database.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

read_constraints $::env(FUNC_SDC)
set_parasitic_estimates
apply_dont_use 1
estimate_parasitics -placement

# Tree. Sink clustering is left off: on this tile it spread the register
# arrivals wider than the plain tree does.
clock_tree_synthesis \
    -buf_list $::env(CLOCK_BUFFERS) \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean register arrival. The clock
# wires get their estimates only once the clock is propagated.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_tree 7_cts_tree

balance_clock_gates $::env(CLOCK_BALANCE_BUFFER) 8e-12 4
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_tree 7_cts_balanced
report_worst_slack -max
report_worst_slack -min

stage_done
