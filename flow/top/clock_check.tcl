# Clock figures of the block at one corner, on the extracted parasitics:
# tile pins by row and column, tile and top register arrival, SRAM clock pins

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/top/tile_clock.tcl

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)

set stage $::env(STAGE_NAME)
set corner $::env(CORNERS)
report_clock_tree $stage

set block [ord::get_db_block]
set table [read_insertion $::env(TILE_INSERTION) late]
set midpoint_table [read_insertion $::env(TILE_INSERTION) midpoint]

# Tile pins, grouped by the row (y) and the column (x) of the tile, and the
# tiles' registers at each pin's slew
set rows {}
set times {}
set registers {}
set midpoints {}
set report [open $::env(REPORT_DIR)/${stage}_tiles.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_tile"} continue
  set pin "[$inst getName]/clk"
  set time [clock_arrival $pin]
  set slew [get_property -object_type pin [sta::get_full_name [sta::find_pin $pin]] slew_max_rise]
  set register [expr {$time + [tile_insertion $table $slew]}]
  lappend midpoints [expr {[lindex [dict values [corner_midpoints $pin]] 0] + [tile_insertion $midpoint_table $slew]}]
  lappend times $time
  lappend registers $register
  dict lappend rows [[$inst getBBox] yMin] $time
  puts $report [format "%s: pin %.1f ps, slew %.1f ps, registers %.1f ps" [$inst getName] \
    [expr {$time * 1e12}] $slew [expr {$register * 1e12}]]
}
set worst_row 0.0
foreach y [lsort -integer -decreasing [dict keys $rows]] {
  set row [dict get $rows $y]
  set spread [expr {[tcl::mathfunc::max {*}$row] - [tcl::mathfunc::min {*}$row]}]
  set worst_row [expr {max($worst_row, $spread)}]
  puts $report [format "row at y %.3f um: %s ps, spread %.1f ps" [expr {$y / 1000.0}] \
    [join [lmap time $row {format %.1f [expr {$time * 1e12}]}] " "] [expr {$spread * 1e12}]]
}
close $report

set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set tile_registers [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set register_low [tcl::mathfunc::min {*}$registers]
set register_high [tcl::mathfunc::max {*}$registers]
set top_registers [register_mean]
set tile_midpoint [mean_of $midpoints]
set top_midpoint [lindex [dict values [register_midpoints]] 0]
puts [format "RESULT %s tile clock pins at %s: %.1f to %.1f ps, skew %.1f ps, worst row %.1f ps" \
  $stage $corner [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}] [expr {$worst_row * 1e12}]]
puts [format "RESULT %s registers at %s: tiles %.1f ps (%.1f to %.1f by tile), top %.1f ps, difference %.1f ps" \
  $stage $corner [expr {$tile_registers * 1e12}] [expr {$register_low * 1e12}] [expr {$register_high * 1e12}] \
  [expr {$top_registers * 1e12}] [expr {($tile_registers - $top_registers) * 1e12}]]
# the measure of the input delay's reference, as the tree stage balances it
puts [format "RESULT %s register midpoints at %s: tiles %.1f ps, top %.1f ps, difference %.1f ps" \
  $stage $corner [expr {$tile_midpoint * 1e12}] [expr {$top_midpoint * 1e12}] [expr {($tile_midpoint - $top_midpoint) * 1e12}]]

# SRAM clock pins against the top's registers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "scu_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    puts [format "RESULT %s %s at %s: %.1f ps, %+.1f ps from the top's register mean" $stage $pin $corner \
      [expr {[clock_arrival $pin] * 1e12}] [expr {([clock_arrival $pin] - $top_registers) * 1e12}]]
  }
}
