# The window of free M6 around a hardened block's centre pins
#
# The tile's clk, rst_n, scan_en and scan_mode pins lie on one M6 track in
# the middle of the tile, and the top reaches them from M7 above. The top's
# global router models a pin of a macro as reached from the macro's nearest
# edge on the pin's layer: with the whole tile's M6 in the abstract's
# obstruction, it found no M6 resource at these pins and took every net on
# them to a tile edge across the obstruction (4,752 overflowed cells, run
# top-place-9). So the tile keeps a window of M6 around these pins free of
# its own wires (a routing obstruction from global route on), and its
# abstract leaves that window out of the M6 obstruction.
#
# The window spans the pins and WINDOW_MARGIN_X um either side, and in y the
# gap between the nearest M6 power straps, less WINDOW_CLEARANCE um.

set ::window_margin_x 2.4
set ::window_clearance 0.1

# Centre pins: signal pins on the layer that lie at least 10 um inside the die
proc centre_pin_boxes {block layer_name} {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                set inside [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax],
                                      [$box yMin] - [$die yMin], [$die yMax] - [$box yMax])}]
                if {$inside >= 10 * $dbu} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# The window {x0 y0 x1 y1} in database units
proc centre_pin_window {block layer_name} {
    set dbu [$block getDbUnitsPerMicron]
    set pins [centre_pin_boxes $block $layer_name]
    if {[llength $pins] == 0} {
        error "no centre pins on $layer_name"
    }
    set x0 [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 3}]]
    set margin [expr {round($::window_margin_x * $dbu)}]
    set clearance [expr {round($::window_clearance * $dbu)}]
    set wx0 [expr {$x0 - $margin}]
    set wx1 [expr {$x1 + $margin}]
    # nearest power wires on the layer below and above the pins' row
    set below ""
    set above ""
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
                if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1} continue
                if {[$box yMax] <= $y0} {
                    if {$below eq "" || [$box yMax] > $below} { set below [$box yMax] }
                } elseif {[$box yMin] >= $y1} {
                    if {$above eq "" || [$box yMin] < $above} { set above [$box yMin] }
                } else {
                    error "a power wire on $layer_name crosses the centre pins' row"
                }
            }
        }
    }
    if {$below eq "" || $above eq ""} {
        error "no power wires on $layer_name above and below the centre pins"
    }
    return [list $wx0 [expr {$below + $clearance}] $wx1 [expr {$above - $clearance}]]
}

# Routing obstructions that fill the window except each pin's own track
# within KEEP_X um of its ends, so that the block's router reaches the pins
# from below and puts no wire of its own in the window
proc block_centre_pin_window {block layer_name} {
    set dbu [$block getDbUnitsPerMicron]
    set layer [[$block getTech] findLayer $layer_name]
    lassign [centre_pin_window $block $layer_name] wx0 wy0 wx1 wy1
    set pins [lsort -integer -index 0 [centre_pin_boxes $block $layer_name]]
    set keep_x [expr {round(0.1 * $dbu)}]
    set keep_y [$layer getSpacing]
    set ky0 [expr {[tcl::mathfunc::min {*}[lmap p $pins {lindex $p 1}]] - $keep_y}]
    set ky1 [expr {[tcl::mathfunc::max {*}[lmap p $pins {lindex $p 3}]] + $keep_y}]
    set rects [list [list $wx0 $wy0 $wx1 $ky0] [list $wx0 $ky1 $wx1 $wy1]]
    set x $wx0
    foreach pin $pins {
        set left [expr {[lindex $pin 0] - $keep_x}]
        if {$left > $x} {
            lappend rects [list $x $ky0 $left $ky1]
        }
        set x [expr {[lindex $pin 2] + $keep_x}]
    }
    lappend rects [list $x $ky0 $wx1 $ky1]
    foreach rect $rects {
        odb::dbObstruction_create $block $layer {*}$rect
    }
    puts [format "RESULT centre pin window on %s: (%.3f %.3f) to (%.3f %.3f) um, %d obstructions" $layer_name \
        [expr {double($wx0) / $dbu}] [expr {double($wy0) / $dbu}] [expr {double($wx1) / $dbu}] \
        [expr {double($wy1) / $dbu}] [llength $rects]]
}

# The abstract's obstruction on the layer, the whole outline, becomes four
# rectangles around the window. Any other form of that obstruction stops.
proc open_centre_pin_window {block layer_name lef_file} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [centre_pin_window $block $layer_name] wx0 wy0 wx1 wy1
    set die [$block getDieArea]
    set um [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    lassign $um x0 y0 x1 y1
    lassign [lmap v [list $wx0 $wy0 $wx1 $wy1] {expr {double($v) / $dbu}}] a0 b0 a1 b1
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    set pattern "(\n\[ \t\]*LAYER $layer_name ;\n)(\[ \t\]*)RECT\[ \t\]+(\[-0-9.\]+)\[ \t\]+(\[-0-9.\]+)\[ \t\]+(\[-0-9.\]+)\[ \t\]+(\[-0-9.\]+)\[ \t\]*;\n"
    set obs [string first "\n  OBS\n" $text]
    if {$obs < 0} {
        error "no OBS section in $lef_file"
    }
    set tail [string range $text $obs end]
    if {[regexp -all $pattern $tail] != 1 || ![regexp $pattern $tail -> - space rx0 ry0 rx1 ry1]} {
        error "no single $layer_name obstruction in the OBS section of $lef_file"
    }
    foreach want $um got [list $rx0 $ry0 $rx1 $ry1] {
        if {abs($want - $got) > 0.0005} {
            error "the $layer_name obstruction of $lef_file is not the outline: $rx0 $ry0 $rx1 $ry1"
        }
    }
    set lines ""
    foreach rect [list [list $x0 $y0 $x1 $b0] [list $x0 $b1 $x1 $y1] [list $x0 $b0 $a0 $b1] [list $a1 $b0 $x1 $b1]] {
        append lines [format "%sRECT  %.3f %.3f %.3f %.3f ;\n" $space {*}$rect]
    }
    regsub $pattern $tail "\\1$lines" tail
    set text "[string range $text 0 [expr {$obs - 1}]]$tail"
    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
    puts [format "RESULT abstract: %s obstruction opened at (%.3f %.3f) to (%.3f %.3f) um" $layer_name $a0 $b0 $a1 $b1]
}
