# Top clock tree and strip, balanced to the tiles' registers. Scan order and
# repair follow in flow/cts_repair.tcl, from this stage's database.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/top/tile_clock.tcl
read_insertion_tables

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

# Leaf drivers at the largest size that still give a slow clock edge, split
# again while a half is still slow. One split left the shear unit's gated
# leaves at 65.3 ps of clock slew at TT (run top_full_s9a).
source $::env(FLOW_DIR)/top/clock_split.tcl
for {set round 0} {$round < 3} {incr round} {
  if {![split_slow_leaves $::env(CLOCK_SLEW_PS) $::env(CLOCK_BUFFERS)]} break
  estimate_parasitics -placement
}

# The top's registers among themselves, then against the tiles' registers
set skew_goal [expr {$::env(CLOCK_SKEW_PS) * 1e-12}]
advance_late_gates [expr {$skew_goal / 2}] 3
balance_gates $::env(CLOCK_BALANCE_BUFFER) [expr {$skew_goal / 2}] 4
balance_leaves $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_LEAF_SIZES) [expr {$skew_goal / 2}] [expr {$::env(CLOCK_LEAF_BOUND_PS) * 1e-12}] 5
set register_feed [balance_tiles $::env(CLOCK_BALANCE_BUFFER) $::env(STRIP_BUFFER) clock_strip_spine_1 \
  [expr {$::env(CLOCK_BALANCE_TOLERANCE_PS) * 1e-12}] 8]
assign_ndr -ndr clock_strip -net clock_register_lead
assign_ndr -ndr clock_strip -net clock_register_feed
assign_ndr -ndr clock_strip -net clock_register_repeated
detailed_placement
foreach inst $register_feed {
  $inst setPlacementStatus FIRM
}
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
tile_gaps
report_tile_feeds
report_clock_tree 7_cts_balanced
report_worst_slack -max
report_worst_slack -min

# Worst clock slew at the registers and at the SRAMs, at the slowest corner
# loaded. The tiles' pins are left out: their view has no clock slew limit.
set worst {register 0 memory 0}
foreach pin [sta::all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master getName] eq "scu_tile"} continue
  set kind [expr {[$master isBlock] ? "memory" : "register"}]
  set slew [get_property -object_type pin [get_full_name $pin] slew_max_rise]
  dict set worst $kind [expr {max([dict get $worst $kind], $slew)}]
}
puts [format "RESULT 7_cts_balanced worst clock slew: registers %.1f ps, SRAMs %.1f ps" \
  [dict get $worst register] [dict get $worst memory]]

stage_done
