# Clock trim on the routed database: flavour swaps of the tile feeds' cells
# and of the register tree's delay buffers, measured on the extracted wires.
# The tree stage tunes the feeds on per-um estimates, and extraction moves
# them by some picoseconds; a swap changes no wire.

source $::env(FLOW_DIR)/top/tile_clock.tcl
read_insertion_tables

# Each feed's key at each corner: its tiles' mean pin arrival plus half of
# what the pin's slew adds inside the tile, as the tree stage tunes them
set ::extracted 1
proc feed_keys {} {
    set keys {}
    dict for {tile pin} [tile_pin_arrivals] {
        lassign $pin arrival corners slew
        set feed [[[[[$::block findInst $tile] findITerm clk] getNet] getFirstOutput] getInst]
        dict for {corner time} $corners {
            set table $::insertion_tables($corner)
            dict lappend keys [list $feed $corner] \
                [expr {$time + 0.5 * ([tile_insertion $table $slew] - [tile_insertion $table 10])}]
        }
    }
    return [dict map {key times} $keys {mean_of $times}]
}

proc feed_spread {} {
    set worst 0
    foreach corner $::env(CORNERS) {
        set times [dict values [dict filter [feed_keys] script {key time} {expr {[lindex $key 1] eq $corner}}]]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
    return $worst
}

# Greedy: the swap that most lowers the measure, one at a time, while one does
proc trim {cells measure rounds} {
    set best [$measure]
    set start $best
    for {set round 0} {$round < $rounds} {incr round} {
        set choice ""
        foreach inst $cells {
            set old [$inst getMaster]
            foreach step {-1 1} {
                set target [swap_target $inst $step]
                if {$target eq "NULL"} continue
                $inst swapMaster $target
                set value [$measure]
                $inst swapMaster $old
                if {$value < $best - 0.2e-12} {
                    set best $value
                    set choice [list $inst $target]
                }
            }
        }
        if {$choice eq ""} break
        lassign $choice inst target
        if {![dict exists $::swapped [$inst getName]]} {
            dict set ::swapped [$inst getName] [[$inst getMaster] getName]
        }
        $inst swapMaster $target
    }
    return [list $start $best]
}

proc balance_gap {} {
    set gaps [tile_gaps]
    return [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
}

# Clock buffers below the feed's repeater and the delay chain at the root of
# the register tree, to the depth given: the repeater and the chain are left
# to the name match
proc register_tree_top {net depth} {
    set cells {}
    if {$net eq "NULL" || $depth <= 0} {
        return $cells
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set next $depth
        if {![regexp {^clock_(delay_[0-9]+|register_repeater)$} [$inst getName]]} {
            lappend cells $inst
            incr next -1
        }
        set cells [concat $cells [register_tree_top [$output getNet] $next]]
    }
    return $cells
}

# Registers with a path from an input or to an output, the port registers
# of the sign-off's port skew, by their clock pin (clock gates left out)
proc port_register_pins {} {
    set cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
                   [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
    set pins {}
    foreach cell $cells {
        set inst [db_inst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            dict set pins [string map {\\ {}} [$clock getName]] $clock
        }
    }
    return $pins
}

# Largest distance of a port register's clock from the port registers'
# mean, over the corners loaded, and the registers beyond the target
proc port_skew {} {
    set times {}
    foreach name $::port_pins {
        dict for {corner time} [corner_arrivals $name] {
            dict lappend times $corner $time
        }
    }
    set worst 0
    dict for {corner values} $times {
        set mean [mean_of $values]
        foreach value $values {
            set worst [expr {max($worst, abs($value - $mean))}]
        }
    }
    return $worst
}

proc port_outliers {target} {
    set outliers {}
    set times {}
    foreach name $::port_pins {
        dict for {corner time} [corner_arrivals $name] {
            dict lappend times $corner [list $name $time]
        }
    }
    dict for {corner pairs} $times {
        set mean [mean_of [lmap pair $pairs {lindex $pair 1}]]
        foreach pair $pairs {
            if {abs([lindex $pair 1] - $mean) > $target} {
                dict set outliers [lindex $pair 0] 1
            }
        }
    }
    return [dict keys $outliers]
}

# The leaf driver of each outlying port register and the two buffers above
# it: a faster flavour there brings a late leaf in, a slower one an early
# leaf. The leaf balance of the tree stage left one port register of the
# request link 52.1 ps from the mean at SS (limit 50, run make-signoff-4).
proc trim_port_skew {target} {
    set ::port_pins [dict keys [port_register_pins]]
    set cells {}
    foreach name [port_outliers $target] {
        set iterm [[db_inst [file dirname $name]] findITerm CLK]
        for {set level 0} {$level < 3} {incr level} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
            dict set cells [$inst getName] $inst
            set iterm [$inst findITerm A]
        }
    }
    puts [format "RESULT clock trim: %d port registers, %d cells above those over %.1f ps from the mean" \
        [llength $::port_pins] [dict size $cells] [expr {$target * 1e12}]]
    if {![dict size $cells]} {
        return
    }
    lassign [trim [dict values $cells] port_skew 6] before after
    puts [format "RESULT clock trim: port registers within %.1f ps of their mean, %.1f ps before" \
        [expr {$after * 1e12}] [expr {$before * 1e12}]]
}

proc trim_clocks {} {
    set feeds {}
    set balance {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_(tap|tile_driver)_} $name]} {
            lappend feeds $inst
        } elseif {[regexp {^clock_(delay_[0-9]+|register_(lead|tap|repeater))$} $name]} {
            lappend balance $inst
        }
    }
    # and the register tree's top levels below the delay chain, whose swaps
    # move most of the top's registers together: in run make-signoff-2 the
    # routed feed read 6.1 kohm against 5.1 in run top-route-8, the top's
    # registers came 30.9 ps after the tiles' at SS, and the delay chain and
    # the tap alone, all at the fastest flavour, left 7.8 ps at FF
    set balance [concat $balance [register_tree_top [$::block findNet clock_register_feed] 3]]
    lassign [trim $feeds feed_spread 8] before after
    puts [format "RESULT clock trim: tile feeds within %.1f ps, %.1f ps before" [expr {$after * 1e12}] [expr {$before * 1e12}]]
    puts "RESULT clock trim: balance cells [lsort [lmap inst $balance {$inst getName}]]"
    lassign [trim $balance balance_gap 10] before after
    puts [format "RESULT clock trim: top registers within %.1f ps of the tiles', %.1f ps before" [expr {$after * 1e12}] [expr {$before * 1e12}]]
    trim_port_skew [expr {$::env(PORT_SKEW_TARGET_PS) * 1e-12}]
}
