# Clock arrival figures at the tiles, for the tree stage and the final check

# A tile's own insertion delay (s), which its Liberty view gives as max_clock_tree_path
proc tile_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
    error "$lib gives no max_clock_tree_path for the tile clock"
  }
  return [expr {$value * 1e-12}]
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

# Tile clock pin arrivals (s). The placement estimate takes the trunks, whose
# loads are all macro pins, for signal nets and gives them the kit's average
# signal wire. Their share is therefore timed again with the signal wire set
# to the extracted M7 values (TRUNK_RES, TRUNK_CAP), and added to the arrival
# at their drivers.
proc tile_pin_arrivals {} {
  set block [ord::get_db_block]
  set trunks {}
  foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
      set input "[[[$net getFirstOutput] getInst] getName]/A"
      dict set trunks $net [list $input [clock_arrival $input]]
    }
  }
  set_wire_rc -signal -resistance $::env(TRUNK_RES) -capacitance $::env(TRUNK_CAP)
  estimate_parasitics -placement
  set times {}
  dict for {net driver} $trunks {
    lassign $driver input strip
    set start [clock_arrival $input]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend times [expr {$strip + [clock_arrival "[[$iterm getInst] getName]/clk"] - $start}]
      }
    }
  }
  set_parasitic_estimates
  estimate_parasitics -placement
  return $times
}

# Tile registers (pins plus the tile's insertion) less the top's registers (s)
proc tile_gap {insertion} {
  set times [tile_pin_arrivals]
  set tiles [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $insertion}]
  set top [register_mean]
  puts [format "RESULT tile balance: tile pins %.1f to %.1f ps, tile registers %.1f ps, top registers %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
    [expr {$tiles * 1e12}] [expr {$top * 1e12}]]
  return [expr {$tiles - $top}]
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
}

# Delay buffers between the clock pin and the earlier side's first buffer:
# the register tree's root when the tiles' registers are later, else the
# strip's root. Each round sizes the chain from the step that the last one
# measured. The first buffer of a chain drives a large root cell and counts
# more than the later ones, so a second round usually follows.
proc balance_tiles {cell insertion tolerance rounds} {
  set block [ord::get_db_block]
  set strip_root [[$block findInst clock_strip_root] findITerm A]
  foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $strip_root} {
      set tree_root $iterm
    }
  }
  set gap [tile_gap $insertion]
  set side [expr {$gap > 0 ? "$tree_root" : "$strip_root"}]
  set step 25e-12
  set stages 0
  for {set round 0} {$round < $rounds && abs($gap) > $tolerance} {incr round} {
    set load [expr {$gap > 0 ? "$tree_root" : "$strip_root"}]
    if {$load ne $side} {
      puts "RESULT tile balance: the last round overshot, left at [format %.1f [expr {$gap * 1e12}]] ps"
      break
    }
    set count [expr {max(1, round(abs($gap) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_stage clock_delay_$stages $cell $load
      incr stages
    }
    detailed_placement
    estimate_parasitics -placement
    set after [tile_gap $insertion]
    set step [expr {abs($gap - $after) / $count}]
    set gap $after
    if {$step <= 0} {
      error "$cell stages do not close the clock gap of [expr {$gap * 1e12}] ps"
    }
  }
  puts [format "RESULT tile balance: %d delay stages, tile registers later by %.1f ps" $stages [expr {$gap * 1e12}]]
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
