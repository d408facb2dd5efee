# Buffer tree of the scan enable
#
# Both SDCs hold scan_en constant, so electrical repair never sees its net,
# which reaches every scan flop and clock gate. We build the tree here by
# location: the loads are split at the median of the longer side until a
# group has at most SCAN_ENABLE_FANOUT pins, each group gets a buffer at its
# centre, and the buffers are grouped the same way until the port drives few
# enough of them. Only buffers are used, as the plan asks for scan_en.

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of {iterm x y} with at most fanout members, split along the longer side
proc split_loads {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_loads [lrange $sorted $half end] $fanout]]
}

proc buffer_scan_enable {port buffer fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        error "no buffer $buffer"
    }
    set term [$block findBTerm $port]
    set root [$term getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[pin_location $iterm]]
        }
    }
    set pins [llength $loads]
    set inserted 0
    set level 0
    while {[llength $loads] > $fanout} {
        set next {}
        foreach group [split_loads $loads $fanout] {
            set name [format "scan_enable_buffer_%d" $inserted]
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                $iterm disconnect
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            [$inst findITerm Y] connect $net
            [$inst findITerm A] connect $root
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            lappend next [list [$inst findITerm A] {*}[pin_location [$inst findITerm A]]]
            incr inserted
        }
        set loads $next
        incr level
    }
    puts "RESULT scan enable $port: $pins pins, $inserted buffers of $buffer in $level levels, at most $fanout loads a driver"
}
