# Tile pins from the project's pin-order file, each on a track of its layer
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/pin_order.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set order [read_pin_order $::env(PIN_ORDER)]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die xMax]
set die_height [$die yMax]
set dbu [$block getDbUnitsPerMicron]

# Pins reach 0.192 um into the outline, enough for every layer's minimum area
set pin_length [expr {round(0.192 * $dbu)}]

# Track centres of a layer (x for vertical layers, y otherwise), leaving out
# tracks that run into a supply strap of that layer
proc free_tracks {layer_name} {
    if {[info exists ::free_cache($layer_name)]} {
        return $::free_cache($layer_name)
    }
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set bands {}
    foreach net {VDD VSS} {
        foreach swire [[$::block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    lappend bands [list [$box xMin] [$box xMax]]
                } else {
                    lappend bands [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set free {}
    foreach centre [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        set clear 1
        foreach band $bands {
            if {$centre + $clearance > [lindex $band 0] && $centre - $clearance < [lindex $band 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $centre
        }
    }
    set ::free_cache($layer_name) $free
    return $free
}

proc nearest {values target {taken {}}} {
    set best ""
    foreach value $values {
        if {$value in $taken} continue
        if {$best eq "" || abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

proc make_pin {name layer_name x1 y1 x2 y2} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin order names $name, which the netlist lacks"
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
}

# Edge pins: evenly spread over the core's span, then snapped to a free
# track of each pin's layer, so that equal orders on opposite edges face
# exactly. Straps run the core's full width and height, so both edges of a
# pair see the same free tracks.
foreach edge {west east north south} {
    set layers [dict get $order $edge layers]
    set pins [dict get $order $edge pins]
    set count [llength $pins]
    if {$edge in {west east}} {
        set low [$core yMin]
        set high [$core yMax]
    } else {
        set low [$core xMin]
        set high [$core xMax]
    }
    set slot [expr {double($high - $low) / $count}]
    set taken {}
    for {set index 0} {$index < $count} {incr index} {
        set name [lindex $pins $index]
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
        set centre [nearest [free_tracks $layer_name] [expr {$low + ($index + 0.5) * $slot}] $taken]
        lappend taken $centre
        switch $edge {
            west  { make_pin $name $layer_name 0 [expr {$centre - $half}] $pin_length [expr {$centre + $half}] }
            east  { make_pin $name $layer_name [expr {$die_width - $pin_length}] [expr {$centre - $half}] $die_width [expr {$centre + $half}] }
            south { make_pin $name $layer_name [expr {$centre - $half}] 0 [expr {$centre + $half}] $pin_length }
            north { make_pin $name $layer_name [expr {$centre - $half}] [expr {$die_height - $pin_length}] [expr {$centre + $half}] $die_height }
        }
    }
}

# Centre pins: in a row on one M6 track near the middle, clear of the M6
# straps, 1.92 um apart so that each can take its own drop from M7
set layer_name [lindex [dict get $order centre layers] 0]
set layer [$tech findLayer $layer_name]
set half [expr {[$layer getWidth] / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set y [nearest [free_tracks $layer_name] $centre_y]
set centre_pins [dict get $order centre pins]
set spacing [expr {round(1.92 * $dbu)}]
set length [expr {round(0.384 * $dbu)}]
set centre_x [expr {$die_width / 2}]
for {set index 0} {$index < [llength $centre_pins]} {incr index} {
    set x [expr {$centre_x + round(($index - ([llength $centre_pins] - 1) / 2.0) * $spacing)}]
    make_pin [lindex $centre_pins $index] $layer_name [expr {$x - $length / 2}] [expr {$y - $half}] \
        [expr {$x + $length / 2}] [expr {$y + $half}]
}

# Every signal port has a pin, and facing partners share a coordinate
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a pin: $missing"
}

proc pin_box {name} {
    return [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
}
set pairs 0
foreach pair [dict get $order face] {
    foreach bits [facing_bits $order $pair] {
        lassign $bits left right
        set a [pin_box $left]
        set b [pin_box $right]
        if {[$a yMin] + [$a yMax] != [$b yMin] + [$b yMax] && [$a xMin] + [$a xMax] != [$b xMin] + [$b xMax]} {
            error "$left and $right do not face each other"
        }
        incr pairs
    }
}
puts "RESULT pins placed: [llength [$block getBTerms]] ports, $pairs facing pairs aligned"

stage_done
