# Threshold-voltage ECO on the routed database: the last setup and hold
# misses are mended by swapping cells between the kit's flavours (R, L, SL),
# whose layouts share one footprint and one set of pin shapes, so that no
# wire changes and no cell moves. A hold miss takes a slower flavour on its
# data path wherever setup keeps VT_SETUP_MARGIN; a setup miss takes a
# faster one wherever hold keeps VT_HOLD_MARGIN. Macros and the tiles are
# never touched, and of the clock tree only a driver of SRAM clock pins alone,
# for a hold miss into its SRAMs. Every swap is kept only when it improves
# its endpoint and leaves each pin of its cell within the margins.
# VT_MODE = func makes the swaps and lists them; VT_MODE = shift, in a
# session of its own on that database and list (VT_SWAPS), undoes any swap
# that the shift mode does not bear. A database with no miss is written back
# unchanged.
#
# Slacks come from the routed wires, read from VT_SPEF (a list of corner
# and file pairs, CORNERS = SS FF).
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
# The parasitics are those of the finish stage (flow/finish.tcl) run on the
# routed database first. Before it renames the nets that still carry a
# port's name, the SPEF puts their wires on the ports' nets: on the routed
# database of run top-route-7, SPEF written and read without those renames
# gave setup -101.6 ps at SS and hold -61.6 ps at FF, against -0.0 and
# -3.0 ps on its finished copy.
foreach {corner file} $::env(VT_SPEF) {
    read_spef -corner $corner $file
}
set ::clock_tree_built 1
set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set max_swaps $::env(VT_MAX_SWAPS)

# flavours from slowest to fastest
set flavours {R L SL}
proc swap_target {inst step} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
        return NULL
    }
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return NULL
    }
    return [$::db findMaster $stem[lindex $::flavours $index]]
}

# The database escapes the brackets of hierarchical names (g_macro\[0\]),
# and the timer's names do not
proc sta_pin {iterm} {
    return [sta::find_pin [string map {\\ {}} [$iterm getName]]]
}
proc db_inst {name} {
    return [$::block findInst [string map {[ \\[ ] \\]} $name]]
}

# cells that may change: standard cells of the data paths only, never a
# cell with a clock on one of its outputs
proc may_swap {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap]} {
        return 0
    }
    if {[$inst isDoNotTouch] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta_pin $iterm]
        if {$pin ne "NULL" && $pin ne "" && [llength [get_property $pin clocks]]} {
            return 0
        }
    }
    return 1
}

# the worst slack over every data pin of a cell, in ps
proc cell_slack {inst kind} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} {
            error "the timer has no pin [$iterm getName]"
        }
        # a clock pin's own slack is no path's (behind a clock gate held
        # open by the shift mode's case analysis it reads -5.6 ns)
        if {[llength [get_property $pin clocks]]} continue
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc endpoint_slack {name kind} {
    return [get_property [sta::find_pin $name] slack_$kind]
}

# Failing paths, each as its slack, endpoint and the cells that drive it,
# read in full before any slack is asked again (a new query invalidates
# the path objects)
proc failing_paths {delay corner margin count} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                          -group_path_count $count -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            lappend cells [get_full_name $cell]
        }
        # the endpoint's own cell too (a flop's flavour sets its setup and hold times)
        set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
        if {$cell ne ""} {
            lappend cells [get_full_name $cell]
        }
        lappend paths [list [get_property $path_end slack] $endpoint $cells]
    }
    return $paths
}

# One direction of repair: delay max (setup misses, faster flavours, hold
# guarded) or min (hold misses, slower flavours, setup guarded)
set swapped {}
proc mend {delay corner margin guard_kind guard_margin step} {
    set kind [expr {$delay eq "max" ? "max" : "min"}]
    set count 0
    foreach path [failing_paths $delay $corner $margin 2000] {
        lassign $path slack endpoint cells
        set slack [endpoint_slack $endpoint $kind]
        # largest margin first on the guarded side
        set candidates {}
        foreach name [lsort -unique $cells] {
            set inst [db_inst $name]
            if {$inst eq "NULL" || ![may_swap $inst] || [swap_target $inst $step] eq "NULL"} continue
            lappend candidates [list [cell_slack $inst $guard_kind] $inst]
        }
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            if {$slack >= $margin || [dict size $::swapped] >= $::max_swaps} break
            lassign $candidate guard inst
            if {$guard < $guard_margin} break
            set old [$inst getMaster]
            $inst swapMaster [swap_target $inst $step]
            set now [endpoint_slack $endpoint $kind]
            if {$now > $slack + 0.1 && [cell_slack $inst $guard_kind] >= $guard_margin} {
                set name [$inst getName]
                if {![dict exists $::swapped $name]} {
                    dict set ::swapped $name [$old getName]
                }
                set slack $now
                incr count
            } else {
                $inst swapMaster $old
            }
        }
        if {$slack < $margin} {
            puts [format "RESULT vt eco: %s still %.1f ps (%s)" $endpoint $slack $delay]
        }
    }
    return $count
}

# A hold miss into an SRAM that its data path cannot take: the SRAM's own
# clock driver (one that drives SRAM clock pins only) takes a faster
# flavour, which brings the SRAM's clock closer to the registers' (it comes
# up to 101 ps after their mean, run top-route-6), as long as every pin of
# each SRAM on it keeps its setup margin and every output keeps its hold
# margin, or is no worse than before
proc macro_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [sta_pin $iterm]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}
proc macro_guard {macros} {
    set setup 1e30
    set hold 1e30
    foreach macro $macros {
        foreach pin [macro_pins $macro] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $setup} {
                set setup $slack
            }
            if {[get_property $pin direction] eq "output"} {
                set slack [get_property $pin slack_min]
                if {$slack ne "" && $slack < $hold} {
                    set hold $slack
                }
            }
        }
    }
    return [list $setup $hold]
}
proc mend_macro_clocks {corner margin} {
    set count 0
    foreach path [failing_paths min $corner $margin 2000] {
        lassign $path slack endpoint cells
        set pin [sta::find_pin $endpoint]
        set macro [db_inst [get_full_name [get_cells -of_objects $pin]]]
        if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} continue
        set slack [endpoint_slack $endpoint min]
        foreach iterm [$macro getITerms] {
            if {$slack >= $margin} break
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set clock_pin [sta_pin $iterm]
            if {![get_property $clock_pin is_register_clock]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            set target [swap_target $buffer 1]
            if {$target eq "NULL" || [$buffer isDoNotTouch]} continue
            # only a driver of SRAM clock pins
            set macros {}
            foreach load [$net getITerms] {
                if {$load eq $driver} continue
                if {![[[$load getInst] getMaster] isBlock]} {
                    set macros {}
                    break
                }
                lappend macros [$load getInst]
            }
            if {![llength $macros]} continue
            lassign [macro_guard $macros] setup_before hold_before
            set old [$buffer getMaster]
            $buffer swapMaster $target
            set now [endpoint_slack $endpoint min]
            lassign [macro_guard $macros] setup_after hold_after
            if {$now > $slack + 0.1
                && ($setup_after >= $::setup_margin || $setup_after >= $setup_before)
                && ($hold_after >= $::hold_margin || $hold_after >= $hold_before)} {
                set name [$buffer getName]
                if {![dict exists $::swapped $name]} {
                    dict set ::swapped $name [$old getName]
                }
                puts [format "RESULT vt eco: SRAM clock driver %s to %s, %s %.1f -> %.1f ps" \
                          $name [$target getName] $endpoint $slack $now]
                set slack $now
                incr count
            } else {
                $buffer swapMaster $old
            }
        }
    }
    return $count
}

proc worst {} {
    sta::find_timing_cmd 0
    return [format "setup %.1f ps at %s, hold %.1f ps at %s" \
                [expr {[sta::worst_slack_cmd max] * 1e12}] $::setup_corner \
                [expr {[sta::worst_slack_cmd min] * 1e12}] $::hold_corner]
}

# Slew over the Liberty limit after routing: the net's driver takes a faster
# flavour, which changes no wire, as long as every pin of it keeps the hold
# margin. On the routed database of run make-signoff-2, four INVx1 of row 0's
# operand bus drove 100 um of wire to the first tile at 321 to 346 ps
# against 320 at SS. What a swap cannot mend is printed and stays a miss.
proc slew_violators {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend pins [list $pin $slack]
        } elseif {[regexp {VIOLATED} $line]} {
            error "unparsed slew report line: $line"
        }
    }
    return $pins
}
proc slew_slack {pin corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]
            && $name eq $pin} {
            return $slack
        }
    }
    return 0
}
proc mend_slew {corner margin} {
    set count 0
    foreach violator [slew_violators $corner] {
        lassign $violator pin_name slack
        set pin [sta::find_pin $pin_name]
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            puts "RESULT vt eco: slew at $pin_name still [format %.1f $slack] ps over (no net)"
            continue
        }
        set driver ""
        foreach load [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
            set driver [db_inst [get_full_name [get_cells -of_objects $load]]]
        }
        while {$slack < 0 && $driver ne "" && $driver ne "NULL" && [may_swap $driver]} {
            set target [swap_target $driver 1]
            if {$target eq "NULL"} break
            set old [$driver getMaster]
            $driver swapMaster $target
            set now [slew_slack $pin_name $corner]
            if {$now > $slack && [cell_slack $driver min] >= $margin} {
                set name [$driver getName]
                if {![dict exists $::swapped $name]} {
                    dict set ::swapped $name [$old getName]
                }
                puts [format "RESULT vt eco: slew at %s %.1f -> %.1f ps of slack, %s to %s" \
                          $pin_name $slack $now $name [$target getName]]
                set slack $now
                incr count
            } else {
                $driver swapMaster $old
                break
            }
        }
        if {$slack < 0} {
            puts [format "RESULT vt eco: slew at %s still %.1f ps over the limit" $pin_name [expr {-$slack}]]
        }
    }
    return $count
}

set list_file [file rootname $::env(OUTPUT_ODB)].swaps
if {$::env(VT_MODE) eq "func"} {
    read_constraints $::env(FUNC_SDC)
    if {[info exists ::env(CLOCK_TRIM)] && $::env(CLOCK_TRIM)} {
        source $::env(FLOW_DIR)/top/clock_trim.tcl
        trim_clocks
    }
    puts "RESULT vt eco before, func: [worst]"
    set hold_swaps [mend min $hold_corner $hold_margin max $setup_margin -1]
    set setup_swaps [mend max $setup_corner $setup_margin min $hold_margin 1]
    set clock_swaps [mend_macro_clocks $hold_corner $hold_margin]
    set slew_swaps [mend_slew $setup_corner $hold_margin]
    puts "RESULT vt eco: $hold_swaps swaps for hold, $setup_swaps for setup, $clock_swaps SRAM clock drivers, $slew_swaps for slew"
    puts "RESULT vt eco after, func: [worst]"
} else {
    # The shift mode in a session of its own (constraints read after the
    # functional ones would add to them): a swap of the functional session
    # that leaves a pin of its cell outside the margins here, where its old
    # flavour did not, is undone
    read_constraints $::env(SHIFT_SDC)
    puts "RESULT vt eco before, shift: [worst]"
    set stream [open $::env(VT_SWAPS)]
    set undone 0
    foreach line [split [read $stream] \n] {
        if {[llength $line] != 3} continue
        lassign $line name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $new} {
            error "swap list $::env(VT_SWAPS) does not match the database at $name"
        }
        set now [expr {min([cell_slack $inst max] - $setup_margin, [cell_slack $inst min] - $hold_margin)}]
        if {$now >= 0} {
            dict set swapped $name $old
            continue
        }
        $inst swapMaster [$db findMaster $old]
        set was [expr {min([cell_slack $inst max] - $setup_margin, [cell_slack $inst min] - $hold_margin)}]
        if {$was <= $now} {
            # no worse here than before the swap: kept
            $inst swapMaster [$db findMaster $new]
            dict set swapped $name $old
            continue
        }
        puts "RESULT vt eco: $name back to $old for the shift mode"
        incr undone
    }
    close $stream
    puts "RESULT vt eco: $undone swaps undone; shift: [worst]"
}

set stream [open $list_file w]
dict for {name old} $swapped {
    set new [[[$block findInst $name] getMaster] getName]
    puts $stream [list $name $old $new]
    puts "RESULT vt swap $name $old -> $new"
}
close $stream
puts "RESULT vt eco: [dict size $swapped] cells swapped, listed in $list_file"
stage_done
