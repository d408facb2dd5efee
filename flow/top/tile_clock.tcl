# Clock arrival figures at the tiles, for the tree stage and the final check

# A tile's mean register insertion (s) at one corner for the slew (ps) at its
# clock pin, interpolated in the table of the tile's own final timing
# (flow/tile_insertion.tcl): its latest arrival (column late), or the
# midpoint of its earliest and latest (column midpoint)
proc read_insertion {file {column late}} {
  set index [dict get {late 1 midpoint 2} $column]
  set table {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    if {![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> slew late midpoint]} {
      error "$file: unparsed line '$line'"
    }
    lappend table [list $slew [lindex [list $slew $late $midpoint] $index]]
  }
  close $handle
  if {[llength $table] < 2} {
    error "$file gives no insertion table"
  }
  return $table
}

# Both tables of each corner that CORNERS names, from TILE_INSERTION_DIR
proc read_insertion_tables {} {
  foreach corner $::env(CORNERS) {
    set file $::env(TILE_INSERTION_DIR)/9_insertion_$corner.txt
    set ::insertion_tables($corner) [read_insertion $file late]
    set ::midpoint_tables($corner) [read_insertion $file midpoint]
  }
}

proc tile_insertion {table slew} {
  set low [lindex $table 0]
  foreach high [lrange $table 1 end] {
    if {$slew <= [lindex $high 0] || $high eq [lindex $table end]} break
    set low $high
  }
  lassign $low slew_low mean_low
  lassign $high slew_high mean_high
  if {$slew > $slew_high * 1.5} {
    error "clock pin slew of $slew ps is beyond the insertion table"
  }
  return [expr {($mean_low + ($slew - $slew_low) * ($mean_high - $mean_low) / ($slew_high - $slew_low)) * 1e-12}]
}

# Latest rising clock arrival at a pin (s), over the corners loaded
proc clock_arrival {pin_name} {
  sta::find_timing_cmd 0
  set pin [sta::find_pin $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at $pin_name"
  }
  return [$path arrival]
}

# Midpoint of the earliest and latest rising clock arrival (s) at a pin at
# each corner loaded: the measure of the port budgets' reference (the SDC
# helpers' mean clock arrival), which flat timing also takes
proc corner_midpoints {pin_name} {
  sta::find_timing_cmd 0
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {[dict size $arrivals] != 1} {
    error "[dict size $arrivals] clocks at $pin_name"
  }
  return [lindex [dict values $arrivals] 0]
}

# Latest rising clock arrival (s) at a pin at each corner loaded, as the
# port budgets' mean arrival reads it (the SDC's clock_arrival helpers)
proc corner_arrivals {pin_name} {
  sta::find_timing_cmd 0
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    dict set times [lindex $key 1] $time
  }
  if {![dict size $times]} {
    error "no clock arrival at $pin_name"
  }
  return $times
}

# Mean midpoint arrival (s) at the top's own registers, by corner
proc register_midpoints {} {
  sta::find_timing_cmd 0
  set sums {}
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {[dict size $arrivals] != 1} {
      error "[dict size $arrivals] clocks at [sta::get_full_name $pin]"
    }
    dict for {corner time} [lindex [dict values $arrivals] 0] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0) + $time}]
    }
    incr count
  }
  if {!$count} {
    error "no clock arrival at the top's registers"
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# Clock arrivals (s) at the top's own registers, grouped by the clock gate
# that they sit behind ("" for the free registers). The timer counts the
# tiles and SRAMs among the registers, because their views have timing
# checks, so macros are left out here.
proc register_groups {} {
  sta::find_timing_cmd 0
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set gate ""
    while {$iterm ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
      }
      set iterm [$inst findITerm A]
    }
    dict lappend groups $gate [$path arrival]
  }
  return $groups
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_mean {} {
  return [mean_of [concat {*}[dict values [register_groups]]]]
}

# Tile clock pin arrivals (s), by tile. The placement estimate gives a net
# whose loads are all macro pins the signal wire, and the strip's other nets
# the clock wire. Both are set here to what extraction gives the layers that
# they take: M7 for the drops to the tiles (TRUNK_RES, TRUNK_CAP) and M6
# along the strip (STRIP_RES, STRIP_CAP).
proc tile_pin_arrivals {} {
  if {![info exists ::extracted]} {
    set_wire_rc -signal -resistance $::env(TRUNK_RES) -capacitance $::env(TRUNK_CAP)
    set_wire_rc -clock -resistance $::env(STRIP_RES) -capacitance $::env(STRIP_CAP)
    estimate_parasitics -placement
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "scu_tile"} {
      set pin "[$inst getName]/clk"
      dict set pins [$inst getName] [list [clock_arrival $pin] [corner_arrivals $pin] \
        [get_property -object_type pin [sta::get_full_name [sta::find_pin $pin]] slew_max_rise] \
        [corner_midpoints $pin]]
    }
  }
  if {![info exists ::extracted]} {
    set_parasitic_estimates
    estimate_parasitics -placement
  }
  return $pins
}

# What the feeds are tuned on: the pin's arrival plus half of what its slew
# adds inside the tile at SS. Equal pins would leave row 2's registers about
# 25 ps after row 0's, and equal registers would put the pins that far apart,
# so each takes half (doc/floorplan.rst, "Clock, reset and test signals").
proc feed_key {pin} {
  lassign $pin arrival corners slew
  set table $::insertion_tables(SS)
  return [expr {$arrival + 0.5 * ([tile_insertion $table $slew] - [tile_insertion $table 10])}]
}

# A tap at its offset along the strip from its column, within the strip
proc place_tap {feed offset low high} {
  lassign $feed tap x direction
  set width [[$tap getMaster] getWidth]
  set pin_box [[[$tap getMaster] findMTerm Y] getBBox]
  set left [expr {$x + $direction * $offset - ([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set left [expr {min(max($left, $low), $high - $width)}]
  $tap setLocation $left [lindex [$tap getLocation] 1]
}

# Tap offsets, in rounds, until every feed's tiles arrive within the
# tolerance of the latest on average. Each tile's next move uses the slope that its own last move
# gave, since moving one tap also loads its column's other taps.
proc tune_tile_feeds {feeds start low high rounds tolerance} {
  set offsets [dict map {tile feed} $feeds {set start}]
  set slopes [dict map {tile feed} $feeds {expr {0.4e-12 / 1000}}]
  set previous {}
  for {set round 0} {1} {incr round} {
    dict for {tile feed} $feeds {
      place_tap $feed [dict get $offsets $tile] $low $high
    }
    set pins [tile_pin_arrivals]
    set times [dict map {tile feed} $feeds {
      mean_of [lmap name [lindex $feed 3] {feed_key [dict get $pins $name]}]
    }]
    dict for {tile time} $times {
      if {[dict exists $previous $tile]} {
        lassign [dict get $previous $tile] old_offset old_time
        set moved [expr {[dict get $offsets $tile] - $old_offset}]
        if {$moved != 0 && ($time - $old_time) / $moved > 1e-17} {
          dict set slopes $tile [expr {($time - $old_time) / $moved}]
        }
      }
      dict set previous $tile [list [dict get $offsets $tile] $time]
    }
    set target [tcl::mathfunc::max {*}[dict values $times]]
    set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $times]]}]
    puts [format "RESULT tile feeds round %d: latest %.1f ps, spread %.1f ps (pin plus half the slew's insertion)" \
      $round [expr {$target * 1e12}] [expr {$spread * 1e12}]]
    if {$spread <= $tolerance || $round == $rounds} break
    dict for {tile time} $times {
      set error [expr {$target - $time}]
      if {$error > $tolerance / 4} {
        dict set offsets $tile [expr {round([dict get $offsets $tile] + $error / [dict get $slopes $tile])}]
      }
    }
  }
}

proc report_tile_feeds {} {
  set pins [tile_pin_arrivals]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_corner {}
  dict for {tile pin} $pins {
    lassign $pin arrival corners slew
    set tap [[[[ord::get_db_block] findInst $tile] findITerm clk] getNet]
    set driver [[[$tap getFirstOutput] getInst] findITerm A]
    set tap_inst [[[$driver getNet] getFirstOutput] getInst]
    set offset [expr {abs([lindex [$tap_inst getLocation] 0] - [lindex [[$driver getInst] getLocation] 0]) / double($dbu)}]
    set line [format "RESULT tile feed %s: tap %.1f um along the strip, slew %.1f ps," $tile $offset $slew]
    dict for {corner time} $corners {
      set register [expr {$time + [tile_insertion $::insertion_tables($corner) $slew]}]
      dict lappend by_corner $corner [list $time $register]
      append line [format " %s pin %.1f ps registers %.1f ps" $corner [expr {$time * 1e12}] [expr {$register * 1e12}]]
    }
    puts $line
  }
  dict for {corner values} $by_corner {
    foreach index {0 1} name {pins registers} {
      set times [lmap value $values {lindex $value $index}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "RESULT tile feeds at %s: %s %.1f to %.1f ps, spread %.1f ps" $corner $name \
        [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
    }
  }
}

# Tile registers (pins plus the tile's insertion at the pin's slew) less the
# top's registers (s), by corner, on midpoints of the earliest and latest
# arrival: the measure that the port budgets' reference takes, over every
# register of the block in flat timing and over the top's own in the top's
# timing. On the latest arrival the tiles' registers came out 3.6 ps before
# the top's at SS and FF in run top-route-8, and 6.6 and 5.5 ps before on
# midpoints, since a tile's earliest arrival lies further below its latest
# than the top's does (a midpoint of 92% of the latest inside the tile,
# about 95% at the top).
proc tile_gaps {} {
  set sums {}
  set pins [tile_pin_arrivals]
  dict for {tile pin} $pins {
    lassign $pin arrival corners slew midpoints
    dict for {corner time} $midpoints {
      set register [expr {$time + [tile_insertion $::midpoint_tables($corner) $slew]}]
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0) + $register}]
    }
  }
  set top [register_midpoints]
  set gaps {}
  set line "RESULT tile balance:"
  dict for {corner sum} $sums {
    set tiles [expr {$sum / [dict size $pins]}]
    dict set gaps $corner [expr {$tiles - [dict get $top $corner]}]
    append line [format " %s tile registers %.1f ps, top registers %.1f ps (midpoints);" $corner \
      [expr {$tiles * 1e12}] [expr {[dict get $top $corner] * 1e12}]]
  }
  puts $line
  return $gaps
}

# One delay buffer in front of a clock load, next to it
proc delay_stage {name cell load} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation {*}[[$load getInst] getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $load disconnect
  $load connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# A delay buffer taken out again: its loads move to its input net
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The feed's repeater halfway along the wire from the tap to the feed's
# first load (the first delay buffer, or the tree's root, which stand
# together), in the tap's strip row, or at the load's x when the wire's
# drop is longer than its run along the strip
proc place_feed_repeater {repeater tap load} {
  set tap_x [lindex [$tap getLocation] 0]
  set tap_y [lindex [$tap getLocation] 1]
  lassign [[$load getInst] getLocation] load_x load_y
  set half [expr {(abs($tap_x - $load_x) + abs($tap_y - $load_y)) / 2}]
  set x [expr {$tap_x > $load_x ? max($load_x, $tap_x - $half) : min($load_x, $tap_x + $half)}]
  $repeater setLocation $x $tap_y
  $repeater setPlacementStatus PLACED
}

# The lead halfway between the spine driver and the tap, in the tap's row
proc place_lead {lead driver tap} {
  set x [expr {([lindex [$driver getLocation] 0] + [lindex [$tap getLocation] 0]) / 2}]
  $lead setLocation $x [lindex [$tap getLocation] 1]
  $lead setPlacementStatus PLACED
}

# Estimated rising slew at an input pin, the worst over the corners loaded,
# in the units that the timer reports (ps)
proc pin_slew {iterm} {
  return [get_property -object_type pin [$iterm getName] slew_max_rise]
}

# The top's registers balanced to the tiles' at SS and FF together. The
# tiles' path holds about 80 ps of drop wire, which is the same at every
# corner, and the register tree almost none, so delay buffers alone that
# close the gap at SS leave the top's registers about 37 ps early at FF
# (the first tree of this layout). The register tree's root is therefore
# fed from a tap on the strip's spine, whose wire back along the strip
# gives the corner-free part, and delay buffers at the root give the part
# that scales. Each round solves both from the gaps at SS and FF and the
# steps that the last round measured.
#
# The tap's wires have a repeater (the tap's cell) halfway along each: the
# lead, between the spine driver and the tap, and the feed's repeater,
# between the tap and the feed's first load. These are the block's longest
# clock wires after the drops. A wire's edge at its far end grows with its
# own delay, which grows with the square of its length, and the routed strip
# nets run mostly on M4 at about 20 ohm/um, where the estimate takes M6's
# 12.2 (record feed-route-1), so a single wire long enough for the
# corner-free delay gives an edge near the cells' 320 ps limit at SS once
# routed. Each half has a quarter of its whole wire's delay and edge: the tap
# stands further out for the same delay, and each half's edge is about half
# of the whole wire's.
proc balance_tiles {cell tap_cell spine tolerance rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_root [[$block findInst clock_strip_root] findITerm A]
  foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $strip_root} {
      set tree_root $iterm
    }
  }
  set root_x [lindex [[$tree_root getInst] getLocation] 0]
  set spine_driver [$block findInst $spine]
  set spine_net [[$spine_driver findITerm Y] getNet]
  set core [$block getCoreArea]

  # tap in the spine driver's row, its output net (the feed) to the repeater
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] clock_register_tap]
  set tap_net [odb::dbNet_create $block clock_register_feed]
  $tap_net setSigType CLOCK
  # the lead from the spine to the tap
  set lead [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] clock_register_lead]
  set lead_net [odb::dbNet_create $block clock_register_lead]
  $lead_net setSigType CLOCK
  [$lead findITerm A] connect $spine_net
  [$lead findITerm Y] connect $lead_net
  $lead setOrient [$spine_driver getOrient]
  [$tap findITerm A] connect $lead_net
  [$tap findITerm Y] connect $tap_net
  $tap setOrient [$spine_driver getOrient]
  set tap_y [lindex [$spine_driver getLocation] 1]

  # the feed's repeater, its output net to the register tree's root
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] clock_register_repeater]
  set repeated_net [odb::dbNet_create $block clock_register_repeated]
  $repeated_net setSigType CLOCK
  $tree_root disconnect
  $tree_root connect $repeated_net
  [$repeater findITerm A] connect $tap_net
  [$repeater findITerm Y] connect $repeated_net
  $repeater setOrient [$spine_driver getOrient]
  set offset [expr {round(150 * $dbu)}]
  set cell_step {SS 20e-12 FF 11.5e-12}
  set wire_step [expr {0.3e-12 / $dbu}]
  set stages {}
  set previous {}
  for {set round 0} {1} {incr round} {
    set x [expr {min(max($root_x + $offset, [$core xMin]), [$core xMax] - [[$tap getMaster] getWidth])}]
    $tap setLocation $x $tap_y
    $tap setPlacementStatus PLACED
    place_lead $lead $spine_driver $tap
    place_feed_repeater $repeater $tap $tree_root
    set gaps [tile_gaps]
    set gap_slow [dict get $gaps SS]
    set gap_fast [dict get $gaps FF]
    puts [format "RESULT tile balance round %d: tap %.1f um east of the root, %d delay stages, gap %.1f ps at SS, %.1f ps at FF" \
      $round [expr {double($x - $root_x) / $dbu}] [llength $stages] [expr {$gap_slow * 1e12}] [expr {$gap_fast * 1e12}]]
    if {[llength $previous]} {
      lassign $previous old_slow old_fast old_offset old_stages
      set added [expr {[llength $stages] - $old_stages}]
      set moved [expr {$offset - $old_offset}]
      if {$added != 0 && $moved == 0} {
        dict set cell_step SS [expr {($old_slow - $gap_slow) / $added}]
        dict set cell_step FF [expr {($old_fast - $gap_fast) / $added}]
      } elseif {$moved != 0 && $added == 0 && ($old_fast - $gap_fast) / $moved > 1e-17} {
        set wire_step [expr {($old_fast - $gap_fast) / $moved}]
      }
    }
    if {(abs($gap_slow) <= $tolerance && abs($gap_fast) <= $tolerance) || $round == $rounds} break
    set previous [list $gap_slow $gap_fast $offset [llength $stages]]

    # cells for the difference between the corners, wire for the rest
    set cells [expr {round(($gap_slow - $gap_fast) / ([dict get $cell_step SS] - [dict get $cell_step FF]))}]
    set cells [expr {max($cells, -[llength $stages])}]
    set wire [expr {($gap_slow - $cells * [dict get $cell_step SS] + $gap_fast - $cells * [dict get $cell_step FF]) / 2}]
    if {$cells != 0 && abs($wire) > $tolerance} {
      # one knob a round, so that its step can be measured
      set wire 0
    }
    for {set index 0} {$index < $cells} {incr index} {
      lappend stages [delay_stage clock_delay_[llength $stages] $cell $tree_root]
    }
    for {set index 0} {$index < -$cells} {incr index} {
      remove_stage [lindex $stages end]
      set stages [lrange $stages 0 end-1]
    }
    if {$cells == 0} {
      set offset [expr {max(0, round($offset + $wire / $wire_step))}]
    }
    estimate_parasitics -placement
  }
  puts [format "RESULT tile balance: tap %.1f um along the strip, %d delay stages, tile registers later by %.1f ps at SS and %.1f ps at FF" \
    [expr {double($x - $root_x) / $dbu}] [llength $stages] [expr {$gap_slow * 1e12}] [expr {$gap_fast * 1e12}]]
  foreach iterm [$repeated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set first_load $iterm
    }
  }
  puts [format "RESULT tile balance: lead %.1f um and feed repeater %.1f um along the strip, estimated edge %.1f ps at the lead, %.1f ps at the tap, %.1f ps at the repeater and %.1f ps at %s" \
    [expr {double([lindex [$lead getLocation] 0] - $root_x) / $dbu}] \
    [expr {double([lindex [$repeater getLocation] 0] - $root_x) / $dbu}] [pin_slew [$lead findITerm A]] \
    [pin_slew [$tap findITerm A]] [pin_slew [$repeater findITerm A]] [pin_slew $first_load] [$first_load getName]]
  return [list $lead $tap $repeater]
}

# Clock gates delayed toward the free registers. The tree builder balances
# each gated subtree on its own and the gates against the free registers
# only coarsely, so whole groups come out early. Each early
# gate gets a chain of delay buffers in front of its clock pin, sized from
# the step of one buffer, which the first round measures.
proc balance_gates {cell tolerance rounds} {
  set step 25e-12
  set inserted 0
  set added {}
  for {set round 0} {$round < $rounds} {incr round} {
    set groups [register_groups]
    set means [dict map {gate times} $groups {mean_of $times}]

    set steps {}
    dict for {gate count} $added {
      lappend steps [expr {([dict get $means $gate] - [dict get $before $gate]) / $count}]
    }
    if {[llength $steps]} {
      set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }

    if {[dict exists $means ""]} {
      set target [dict get $means ""]
    } else {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set added {}
    set before {}
    dict for {gate mean} $means {
      if {$gate eq "" || $target - $mean <= $tolerance} continue
      set count [expr {max(1, round(($target - $mean) / $step))}]
      dict set added $gate $count
      dict set before $gate $mean
      for {set index 0} {$index < $count} {incr index} {
        delay_stage clock_gate_delay_$inserted $cell [$gate findITerm CLK]
        incr inserted
      }
    }
    puts [format "RESULT gate balance round %d: target %.1f ps, %d gates early, step %.1f ps, %d buffers so far" \
      $round [expr {$target * 1e12}] [dict size $added] [expr {$step * 1e12}] $inserted]
    if {![dict size $added]} break
    detailed_placement
    estimate_parasitics -placement
  }
}

# Clock gates whose registers come late, moved up their clock path. The tree
# builder hangs a gate at the depth of a free register, and the gate's own
# delay and its subtree then come on top: in run top-route-2 the gated groups
# of the front unit came 10 to 90 ps after the free registers. Each late
# gate's clock pin moves to the net up its clock path (through buffers
# only) whose arrival is nearest to its own less the lag, one round at a time.
proc advance_late_gates {tolerance rounds} {
  set moved_total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set groups [register_groups]
    if {![dict exists $groups ""]} {
      puts "RESULT gate advance: no free registers to balance against"
      return
    }
    set target [mean_of [dict get $groups ""]]
    set moved 0
    set late 0
    dict for {gate times} $groups {
      if {$gate eq ""} continue
      set lag [expr {[mean_of $times] - $target}]
      if {$lag <= $tolerance} continue
      incr late
      set clock_pin [$gate findITerm CLK]
      set now [clock_arrival "[$gate getName]/CLK"]
      set want [expr {$now - $lag}]
      set best ""
      set best_error [expr {abs($lag)}]
      set iterm $clock_pin
      for {set depth 0} {$depth < 32} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set iterm [$inst findITerm A]
        set arrival [clock_arrival "[$inst getName]/A"]
        if {abs($arrival - $want) < $best_error} {
          set best [$iterm getNet]
          set best_error [expr {abs($arrival - $want)}]
        }
      }
      if {$best ne ""} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
      }
    }
    incr moved_total $moved
    puts [format "RESULT gate advance round %d: free registers %.1f ps, %d gates late, %d moved up" \
      $round [expr {$target * 1e12}] $late $moved]
    if {!$moved} break
    estimate_parasitics -placement
  }
  puts "RESULT gate advance: $moved_total moves"
}

# Clock arrivals (s) at the top's own registers by the buffer that drives
# their clock net (leaves behind a clock gate's output directly are left to
# the gate balance above)
proc leaf_groups {} {
  sta::find_timing_cmd 0
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    dict lappend groups $inst [$path arrival]
  }
  return $groups
}

proc median_of {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The top's register leaves balanced among themselves. The tree builder
# left 116.2 ps between the top's earliest and latest registers at SS on
# the estimate of run make-signoff-3 (89.1 ps after the gate and tile
# balance), and the routed top read 130.9 ps, with a port register 74.6 ps
# after the port registers' mean (design review, row 27). The late leaves
# hang on long wires: the top's registers fill a column 70 um wide and 340
# um tall, and one branch driver at y 185 um fed seven leaves up to y 300
# um, 20 ps of wire after its output and 40 ps of its own delay. Moving
# such a leaf up its path, or to another leaf's parent, hangs the same wire
# on a busier net: tried on that tree's estimate, the spread did not fall
# below 80 ps. Each round here takes the median register arrival as the
# target. A leaf whose registers come later than the tolerance loses one of
# its own delay buffers if it has one, or else its driver takes the next
# size of SIZES (in its own flavour), or else its parent does (once a round). A leaf that comes
# earlier gets delay buffers in front of its driver, sized from the step of
# one buffer, which each round measures. The register spread left is
# reported against the bound.
proc next_size {inst sizes} {
  if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
    return ""
  }
  set index [lsearch -exact $sizes $base]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes $index+1]$flavour
}

proc balance_leaves {cell sizes tolerance bound rounds} {
  set step 22e-12
  set inserted 0
  set removed 0
  set resized 0
  set delayed {}
  for {set round 0} {1} {incr round} {
    set groups [leaf_groups]
    set all [concat {*}[dict values $groups]]
    set target [median_of $all]
    set means [dict map {leaf times} $groups {mean_of $times}]
    set steps {}
    dict for {leaf count} $delayed {
      lappend steps [expr {([dict get $means $leaf] - [dict get $before $leaf]) / $count}]
    }
    if {[llength $steps]} {
      set step [expr {max(10e-12, [median_of $steps])}]
    }
    set late [lmap leaf [dict keys $means] {expr {[dict get $means $leaf] - $target > $tolerance ? $leaf : [continue]}}]
    set early [lmap leaf [dict keys $means] {expr {$target - [dict get $means $leaf] > $tolerance ? $leaf : [continue]}}]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    set registers [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "RESULT leaf balance round %d: median %.1f ps, %d leaves, %d late and %d early by over %.1f ps, leaf means spread %.1f ps, registers %.1f ps, step %.1f ps" \
      $round [expr {$target * 1e12}] [dict size $means] [llength $late] [llength $early] [expr {$tolerance * 1e12}] \
      [expr {$spread * 1e12}] [expr {$registers * 1e12}] [expr {$step * 1e12}]]
    if {$round == $rounds || (![llength $late] && ![llength $early])} break

    set changes 0
    set parents_done {}
    foreach leaf $late {
      set input [$leaf findITerm A]
      set driver [[$input getNet] getFirstOutput]
      set parent [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
      if {$parent ne "" && [string match clock_leaf_delay_* [$parent getName]]} {
        remove_stage $parent
        incr removed
        incr changes
        continue
      }
      set size [next_size $leaf $sizes]
      if {$size ne ""} {
        $leaf swapMaster [[ord::get_db] findMaster $size]
        incr resized
        incr changes
        continue
      }
      if {$parent eq "" || [dict exists $parents_done [$parent getName]]} continue
      set size [next_size $parent $sizes]
      if {$size ne ""} {
        $parent swapMaster [[ord::get_db] findMaster $size]
        dict set parents_done [$parent getName] 1
        incr resized
        incr changes
      }
    }
    set delayed {}
    set before {}
    foreach leaf $early {
      set count [expr {round(($target - [dict get $means $leaf]) / $step)}]
      if {$count < 1} continue
      dict set delayed $leaf $count
      dict set before $leaf [dict get $means $leaf]
      for {set index 0} {$index < $count} {incr index} {
        delay_stage clock_leaf_delay_$inserted $cell [$leaf findITerm A]
        incr inserted
        incr changes
      }
    }
    puts [format "RESULT leaf balance round %d: %d changes; so far %d delay buffers added, %d removed, %d drivers resized" \
      $round $changes $inserted $removed $resized]
    if {!$changes} break
    detailed_placement
    estimate_parasitics -placement
  }
  set verdict [expr {$registers <= $bound ? "within" : "over"}]
  puts [format "RESULT leaf balance: %d delay buffers added, %d removed, %d drivers resized, top registers spread %.1f ps at SS, %s the bound of %.1f ps" \
    $inserted $removed $resized [expr {$registers * 1e12}] $verdict [expr {$bound * 1e12}]]
}
