# Mean register clock insertion of the tile against the slew at its clock pin,
# at one corner: the latest arrival, and the midpoint of the earliest and the
# latest, which is what the port budgets' reference takes (the SDC helpers'
# mean clock arrival). The top balances its registers to the tiles' on the
# midpoint (flow/top/tile_clock.tcl).

source $::env(FLOW_DIR)/setup.tcl

read_spef $::env(SPEF)
set ::clock_tree_built 1
# The port's driving cell would fix the pin's slew, as in the timing views
set ::timing_view 1
read_constraints $::env(SDC)

set report [open $::env(OUTPUT) w]
puts $report "# clock pin slew (ps), mean register insertion (ps): latest, midpoint; at $::env(CORNERS)"
foreach slew $::env(SLEWS) {
  set_input_transition $slew [get_ports clk]
  sta::find_timing_cmd 0
  set times {}
  set midpoints {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrival at [sta::get_full_name $pin] at a slew of $slew ps"
    }
    lappend times [$path arrival]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      error "no active clock edge at [sta::get_full_name $pin]"
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {[dict size $arrivals] != 1} {
      error "[dict size $arrivals] clocks at [sta::get_full_name $pin]"
    }
    lappend midpoints [lindex [dict values [lindex [dict values $arrivals] 0]] 0]
  }
  if {![llength $times]} {
    error "no register clock arrival at a slew of $slew ps"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  set midpoint [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints] * 1e12}]
  puts $report [format "%d %.2f %.2f" $slew $mean $midpoint]
  puts [format "RESULT insertion at %s: clock pin slew %d ps, %d registers, mean %.2f ps, midpoint %.2f ps" \
    $::env(CORNERS) $slew [llength $times] $mean $midpoint]
}
close $report
