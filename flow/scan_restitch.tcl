# Scan order after the clock tree
#
# A scan hop is a bare QN to SI connection, and at FF its hold slack is only
# about clock-to-output less hold time and uncertainty. So a hop between two
# clock branches fails on the derate of the branches alone, and one from an
# early branch to a late one fails by the skew as well. Every chain keeps its
# registers (and so its band of the layout), but runs through them leaf by
# leaf of the clock tree, where the common clock path takes the derate away.
# The leaves go in bins of clock arrival, latest first, so a hop from one bin
# to the next runs from a later clock to an earlier one. Inside a bin the
# leaves, and the registers of a leaf, follow the stitch's serpentine of
# narrow columns, each bin in its own direction, the last one in the chain's
# direction of travel.
#
# Needs the clock tree and propagated clocks with wire estimates. Reads
# SCAN_LIST (the chains after placement), writes SCAN_CTS_LIST, and takes
# SCAN_ARRIVAL_BIN_PS, SCAN_CLOCK_LEVELS and SCAN_KEEP_OFF_END.

source $::env(FLOW_DIR)/scan_common.tcl

# [list {input output direction {flop names}} ...] from a chain list
proc read_scan_list {path} {
    set chains {}
    set fh [open $path]
    while {[gets $fh line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[regexp {^chain (\S+) (\S+) (east|west) (\d+) (inverting|non-inverting)$} $line -> in out direction count]} {
            lappend chains [list $in $out $direction $count {}]
        } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains]} {
            set last [lindex $chains end]
            lset chains end 4 [concat [lindex $last 4] [list $name]]
        } else {
            close $fh
            error "$path: line not understood: $line"
        }
    }
    close $fh
    foreach chain $chains {
        if {[llength [lindex $chain 4]] != [lindex $chain 3]} {
            error "$path: chain [lindex $chain 0] lists [llength [lindex $chain 4]] flops, not [lindex $chain 3]"
        }
    }
    return $chains
}

# {inst seconds}: latest rise arrival at each register's clock pin, at the
# first corner loaded
proc clock_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} continue
        dict set arrivals [sta::sta_to_db_inst [$pin instance]] [$path arrival]
    }
    return $arrivals
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine of narrow columns over {item x y} points in the given direction,
# with the column width that keeps the wire shortest (as in the stitch)
proc serpentine {points direction} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set west_edge [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $west_edge))}]
    set height [expr {max(1.0, double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set column [expr {max(0.5 * $dbu, sqrt(3.0 * $width * $height / [llength $points]))}]
    set keyed {}
    foreach point $points {
        lassign $point item x y
        set x [expr {$x - $west_edge}]
        if {$direction eq "west"} {
            set x [expr {$width - $x}]
        }
        set column_index [expr {int($x / $column)}]
        set rank [expr {$column_index % 2 ? -$y : $y}]
        lappend keyed [list $column_index $rank $item]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# The clock cell that many levels above a register's clock pin (1: the
# buffer or gate that drives it), or the highest one below the root
proc clock_leaf {inst levels} {
    set pin [$inst findITerm CLK]
    set leaf ""
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set leaf [$driver getName]
        set pin [$driver findITerm A]
        if {$pin eq "NULL"} {
            set pin [$driver findITerm CLK]
        }
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} break
    }
    return $leaf
}

# Sum of the hops' Manhattan lengths, port to port, in um
proc chain_length {in_term ordered out_term} {
    set points {}
    foreach term [list $in_term] {
        lassign [$term getFirstPinLocation] ok x y
        lappend points [list $x $y]
    }
    foreach inst $ordered {
        lappend points [centre $inst]
    }
    lassign [$out_term getFirstPinLocation] ok x y
    lappend points [list $x $y]
    set total 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Largest rise of clock arrival from one register to the next along the chain, ps
proc worst_rise {ordered arrivals} {
    set worst 0.0
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        set rise [expr {[dict get $arrivals [lindex $ordered $i]] - [dict get $arrivals [lindex $ordered [expr {$i - 1}]]]}]
        set worst [expr {max($worst, $rise)}]
    }
    return [expr {$worst * 1e12}]
}

proc restitch_by_clock_arrival {} {
    set block [ord::get_db_block]
    set bin [expr {$::env(SCAN_ARRIVAL_BIN_PS) * 1e-12}]
    if {$bin <= 0} {
        error "SCAN_ARRIVAL_BIN_PS must be above 0"
    }
    set keep_off_end [expr {[info exists ::env(SCAN_KEEP_OFF_END)] ? $::env(SCAN_KEEP_OFF_END) : {}}]

    # netlist names without escapes, as the list gives them
    set by_name {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set by_name [string map {\\ {}} [$inst getName]] $inst
        }
    }
    set chains [read_scan_list $::env(SCAN_LIST)]
    set listed 0
    foreach chain $chains {
        incr listed [lindex $chain 3]
    }
    if {$listed != [dict size $by_name]} {
        error "the chains list $listed flops, the netlist has [dict size $by_name] scan flops"
    }

    set clock [clock_arrivals]
    set segments {}
    set old_nets {}
    foreach chain $chains {
        lassign $chain in_port out_port direction count names
        set in_term [$block findBTerm $in_port]
        set out_term [$block findBTerm $out_port]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "no port $in_port or $out_port"
        }
        set insts {}
        set arrivals {}
        foreach name $names {
            if {![dict exists $by_name $name]} {
                error "chain $in_port: no scan flop $name"
            }
            set inst [dict get $by_name $name]
            lappend insts $inst
            if {![dict exists $clock $inst]} {
                error "$name has no clock arrival"
            }
            dict set arrivals $inst [dict get $clock $inst]
        }
        # registers of one clock leaf, with their mean arrival and centre
        set groups {}
        foreach inst $insts {
            dict lappend groups [clock_leaf $inst $::env(SCAN_CLOCK_LEVELS)] $inst
        }
        set group_points {}
        set group_arrival {}
        dict for {leaf members} $groups {
            set x 0
            set y 0
            set sum 0.0
            foreach inst $members {
                lassign [centre $inst] member_x member_y
                incr x $member_x
                incr y $member_y
                set sum [expr {$sum + [dict get $arrivals $inst]}]
            }
            set count_members [llength $members]
            dict set group_arrival $leaf [expr {$sum / $count_members}]
            dict set group_points $leaf [list $leaf [expr {$x / $count_members}] [expr {$y / $count_members}]]
        }

        set latest [tcl::mathfunc::max {*}[dict values $group_arrival]]
        set bins {}
        dict for {leaf arrival} $group_arrival {
            dict lappend bins [expr {int(($latest - $arrival) / $bin)}] [dict get $group_points $leaf]
        }
        set indices [lsort -integer [dict keys $bins]]
        set ordered {}
        set last [expr {[llength $indices] - 1}]
        set position 0
        foreach index $indices {
            # the last bin runs in the chain's direction, the others alternate before it
            set way $direction
            if {($last - $position) % 2} {
                set way [expr {$direction eq "east" ? "west" : "east"}]
            }
            foreach leaf [serpentine [dict get $bins $index] $way] {
                set points {}
                foreach inst [dict get $groups $leaf] {
                    lappend points [list $inst {*}[centre $inst]]
                }
                lappend ordered {*}[serpentine $points $way]
            }
            incr position
        }
        if {$keep_off_end ne "" && [string match $keep_off_end [[lindex $ordered end] getName]]} {
            set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
        }
        puts [format "RESULT scan order %s: %d flops of %d clock leaves in %d bins of %.0f ps, worst arrival rise along the chain %.1f -> %.1f ps, length %.0f -> %.0f um" \
            $in_port $count [dict size $groups] [llength $indices] $::env(SCAN_ARRIVAL_BIN_PS) \
            [worst_rise $insts $arrivals] [worst_rise $ordered $arrivals] \
            [chain_length $in_term $insts $out_term] [chain_length $in_term $ordered $out_term]]
        lappend segments [list $in_port $out_port $direction $ordered]

        # take the chain apart: every SI, and the output port
        foreach inst $insts {
            set si [$inst findITerm SI]
            set net [$si getNet]
            if {$net eq "NULL"} {
                error "[$inst getName] SI is in no chain"
            }
            $si disconnect
            lappend old_nets [$net getName]
        }
        set net [$out_term getNet]
        if {$net ne "NULL"} {
            $out_term disconnect
            lappend old_nets [$net getName]
        }
    }

    # join it again in the new order
    foreach segment $segments {
        lassign $segment in_port out_port direction ordered
        set in_term [$block findBTerm $in_port]
        set out_term [$block findBTerm $out_port]
        set net [$in_term getNet]
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
        }
        $out_term connect $net
    }

    # nets that now drive nothing: buffers on them go, and so does the net
    set removed 0
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        if {[llength $drivers] == 1 && [string match SDFH* [[[lindex $drivers 0] getMaster] getName]]} {
            odb::dbNet_destroy $net
            continue
        }
        set before [llength [$block getInsts]]
        remove_dead_drivers $net
        incr removed [expr {$before - [llength [$block getInsts]]}]
    }

    # every scan flop in one chain again
    foreach inst [dict values $by_name] {
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            error "[$inst getName] is in no chain after the new order"
        }
    }
    write_scan_list $::env(SCAN_CTS_LIST) flow/scan_restitch.tcl $segments
    puts "RESULT scan order: [dict size $by_name] flops in [llength $segments] chains, removed $removed buffers"
}
