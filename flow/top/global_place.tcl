# Top global placement: strip drivers first, then the top's own cells in the column and the strip

source $::env(FLOW_DIR)/setup.tcl
read_constraints $::env(FUNC_SDC)
set_parasitic_estimates
apply_dont_use 0

# Until the chains are stitched, the scan outputs are tied off in the RTL and
# in the tile, so they have no timing path yet. The synchronizer's first stage
# is timed by the set_max_delay on rst_n alone. Any other unconstrained
# endpoint still stops the stage.
set allowed {}
foreach pin [get_pins -of_objects [get_nets rst_n]] {
  lappend allowed [get_full_name $pin]
}
if {[catch check_endpoints message]} {
  set names [regexp -all -inline {\S+} [string map {\{ " " \} " "} [lindex [split $message :] end]]]
  foreach name $names {
    if {![string match {scan_out\[*\]} $name] && $name ni $allowed} {
      error $message
    }
  }
  puts "RESULT endpoints left for stitching and the reset synchronizer: [llength $names]"
}

# One driver per tile column in the strip, above the column's centre line,
# for every net to the tiles' central pins (clk aside, which the tree builds).
# No buffer can stand over the tiles, so without these the placer drives the
# whole array from the column through several hundred um of bare wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_y 0
set strip_right 0
set tile_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_tile"} {
    set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}]
    set strip_right [expr {max($strip_right, [[$inst getBBox] xMax])}]
    lappend tile_left [[$inst getBBox] xMin]
  }
}

# The lowest strip row that spans the given x
proc strip_row_at {x} {
  global block strip_y
  set found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $strip_y || [$box xMin] > $x || [$box xMax] < $x + 5000} continue
    if {$found eq "" || [$box yMin] < [[$found getBBox] yMin]} {
      set found $row
    }
  }
  return $found
}

# Cells already standing in the strip rows (the taps), by row, as {xMin xMax}
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box yMin] < $strip_y || [$inst getPlacementStatus] eq "NONE"} continue
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# The nearest site at or right of x where a cell of the given width is clear
# of the cells already in the row, which is then taken
proc clear_site {row x width} {
  global occupied
  set y [[$row getBBox] yMin]
  set step [[$row getSite] getWidth]
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  while {1} {
    set clash 0
    foreach span $taken {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set clash 1
        break
      }
    }
    if {!$clash} break
    incr x $step
  }
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  return $x
}

set loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_tile"} continue
  set tile [$inst getBBox]
  set centre [expr {([$tile xMin] + [$tile xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set inside [expr {min([$pin xMin] - [$tile xMin], [$tile xMax] - [$pin xMax],
                          [$pin yMin] - [$tile yMin], [$tile yMax] - [$pin yMax])}]
    set name [[$iterm getMTerm] getName]
    if {$inside < 10 * $dbu || $name eq "clk"} continue
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    dict lappend loads [list [$net getName] $pin_x $name] [string map {\\ {}} [$inst getName]]
  }
}
# Each driver's output pin stands at the x of the pins that it drives, so
# that its net drops on M7 straight from the strip onto every tile of the
# column, and any jog lies in the strip
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set driver_output [[$driver_master findMTerm Y] getBBox]
set output_offset [expr {([$driver_output xMin] + [$driver_output xMax]) / 2}]
dict for {key tiles} $loads {
  lassign $key net pin_x pin_name
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[$pin instance] ne "NULL" && [string map {\\ {}} [get_full_name [$pin instance]]] in $tiles} {
      lappend pins $pin
    }
  }
  set target [expr {$pin_x - $output_offset}]
  set row [strip_row_at $target]
  set site_width [[$row getSite] getWidth]
  set x [expr {[[$row getBBox] xMin] + round(($target - [[$row getBBox] xMin]) / double($site_width)) * $site_width}]
  set x [clear_site $row $x [$driver_master getWidth]]
  if {abs($x + $output_offset - $pin_x) > 2 * $site_width} {
    puts [format "RESULT strip driver for %s stands %.3f um off its pins' x" $net \
      [expr {double($x + $output_offset - $pin_x) / $dbu}]]
  }
  set y [[$row getBBox] yMin]
  set name "strip_${pin_name}_[expr {$x / $dbu}]"
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
}
puts "RESULT strip drivers for the tiles' central pins: [dict size $loads]"

# A register that feeds those drivers (the reset's last stage) stands in the
# strip at its west end, beside the column's register tree, and so do the
# buffers or inverters between. At the array's centre line its clock came
# over 220 um of strip and was the top's latest, 128 ps after the tiles'
# reset registers at SS (runs top-route-3, checks-5).
set strip_chains {}
foreach inst [$block getInsts] {
  if {![string match strip_* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  set chain {}
  for {set step 0} {$step < 8} {incr step} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      dict set strip_chains [$source getName] [linsert $chain 0 $source]
      break
    }
    lappend chain $source
    set iterm ""
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
    if {$iterm eq ""} break
  }
}
set target [expr {[lindex [lsort -integer $tile_left] 0] - 8 * $dbu}]
dict for {name chain} $strip_chains {
  foreach inst [lsort -unique $chain] {
    set row [strip_row_at $target]
    set site_width [[$row getSite] getWidth]
    set x [expr {[[$row getBBox] xMin] + round(($target - [[$row getBBox] xMin]) / double($site_width)) * $site_width}]
    set x [clear_site $row $x [[$inst getMaster] getWidth]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set target [expr {$target + 4 * $dbu}]
  }
  puts "RESULT $name and [expr {[llength [lsort -unique $chain]] - 1}] cells after it placed in the strip"
}

# The reset synchronizer's two stages stand in the middle of the column,
# among the register tree's leaves. Left to the placer, they sat beside the
# rst_n pin at the column's north-west corner, where no other register is:
# the tree gave them a leaf of their own at the end of 147 um of clock wire,
# and as port registers they came 83.4 ps after the registers' mean at SS
# against sign-off's 50 ps (run top_full_s8a). rst_n itself has 500 ps to
# the first stage (set_max_delay), and the second stage's output is
# registered again in the strip before the tiles.
proc column_row_at {x y} {
  global block
  set found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + 5000} continue
    if {$found eq "" || abs([$box yMin] - $y) < abs([[$found getBBox] yMin] - $y)} {
      set found $row
    }
  }
  return $found
}
proc single_input_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
set first_stages {}
foreach iterm [[$block findNet rst_n] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isInputSignal]} {
    lappend first_stages [$iterm getInst]
  }
}
set synchronizer {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL"} continue
  set source [single_input_driver $data]
  for {set step 0} {$step < 3 && $source ne "" && $source ni $first_stages} {incr step} {
    if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
      set source ""
      break
    }
    set inputs [lmap term [$source getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      set source ""
      break
    }
    set source [single_input_driver [lindex $inputs 0]]
  }
  if {$source ne "" && $source in $first_stages} {
    lappend synchronizer $source $inst
  }
}
set synchronizer [lsort -unique $synchronizer]
if {[llength $synchronizer] != 2} {
  error "reset synchronizer: found [lmap inst $synchronizer {$inst getName}], not two stages"
}
set column_middle_x [expr {[tcl::mathfunc::min {*}$tile_left] / 2}]
set column_middle_y [expr {[[$block getDieArea] yMax] / 2}]
set row [column_row_at $column_middle_x $column_middle_y]
set row_y [[$row getBBox] yMin]
set step [[$row getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "NONE" && [$box yMin] == $row_y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
dict set occupied $row_y $taken
set x [expr {[[$row getBBox] xMin] + round(($column_middle_x - [[$row getBBox] xMin]) / double($step)) * $step}]
foreach inst $synchronizer {
  set x [clear_site $row $x [[$inst getMaster] getWidth]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts [format "RESULT reset synchronizer stage %s placed at (%.3f, %.3f) um" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
  set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $step}]
}

# The strip east of the column holds only the cells placed above. A soft
# blockage keeps the placer's own cells out of it: run top-place-9 put 467
# registers of the front unit there, up to 230 um from the column's clock
# tree, and they came 80 to 160 ps after the column's registers. Repair
# buffers may still be legalized there.
set die [$block getDieArea]
set column_right [tcl::mathfunc::min {*}$tile_left]
set strip_blockage [odb::dbBlockage_create $block $column_right $strip_y [$die xMax] [$die yMax]]
$strip_blockage setSoft
puts [format "RESULT strip east of x %.3f um closed to the placer" [expr {double($column_right) / $dbu}]]

# The south band holds only the output port buffers, inserted after this
set band_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "scu_tile" ? [[$inst getBBox] yMin] : [$die yMax]}
}]]
if {$band_top > 0} {
  set band_blockage [odb::dbBlockage_create $block $column_right 0 [$die xMax] $band_top]
  $band_blockage setSoft
}

# Global placement; rows exist only in the column and the strip
global_placement -density $::env(PLACE_DENSITY) -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

stage_done
