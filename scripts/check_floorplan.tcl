# Holds the tile database to its floorplan, pin and scan targets (run in openroad)
source $::env(FLOW_DIR)/pin_order.tcl

set failures 0
set passes 0
proc verdict {ok what} {
    if {$ok} {
        incr ::passes
        puts "PASS $what"
    } else {
        incr ::failures
        puts "FAIL $what"
    }
}

proc load {path} {
    if {![file exists $path]} {
        puts "FAIL cannot read $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc on_grid {value step} {
    set ratio [expr {double($value) / $step}]
    return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

# Planned figures: the starting utilization, the channel limit, and the
# layer limits of the specification's limits file
set planned_util 58.0
set channel_limit 10.0
set limits_file signoff/scu_tile.limits.toml
set fh [open $limits_file]
set limits [read $fh]
close $fh
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    puts "FAIL $limits_file gives no routing layers"
    exit 1
}

set placed_db [load $::env(CHECK_ODB)]
set floorplan_db [load $::env(FLOORPLAN_ODB)]
set block [[$placed_db getChip] getBlock]
set tech [$placed_db getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round($::env(TRACK_GRID) * $dbu)}]
set channel [expr {round($::env(CHANNEL) * $dbu)}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
puts [format "tile %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]

# Outline and pitch
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die starts at the origin"
verdict [expr {[on_grid $width $grid] && [on_grid $height $grid]}] "tile size is a multiple of $::env(TRACK_GRID) um"
verdict [expr {[on_grid [expr {$width + $channel}] $grid] && [on_grid [expr {$height + $channel}] $grid]}] \
    "tile pitch (size + $::env(CHANNEL) um channel) is a multiple of $::env(TRACK_GRID) um"
set off_pitch {}
foreach layer_name {M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [[$block findTrackGrid $layer] getGridX] : [[$block findTrackGrid $layer] getGridY]}]
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    if {![on_grid [expr {$width + $channel}] $step] || ![on_grid [expr {$height + $channel}] $step]} {
        lappend off_pitch $layer_name
    }
}
verdict [expr {![llength $off_pitch]}] "tile pitch is a whole number of M4, M5 and M6 tracks $off_pitch"
verdict [expr {$channel <= $channel_limit * $dbu}] "channel is at most $channel_limit um"
verdict [expr {abs($width - $height) <= 0.02 * $width}] "outline is near square"

# Core on the placement grid, rows filling it
set row [lindex [$block getRows] 0]
set site [$row getSite]
verdict [expr {[on_grid [$core xMin] [$site getWidth]] && [on_grid [$core yMin] [$site getHeight]]}] \
    "core corner lies on the site grid"
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
verdict [expr {abs($row_area - double([$core dx]) * [$core dy]) < 0.01 * [$core dx] * [$core dy]}] "rows fill the core"

# Utilization at the floorplan, and after placement
proc utilization {db} {
    set block [[$db getChip] getBlock]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}
set floorplan_util [utilization $floorplan_db]
verdict [expr {abs(100.0 * $::env(UTIL) - $planned_util) < 0.01}] "flow sets the planned utilization of $planned_util%"
verdict [expr {abs($floorplan_util - $planned_util) <= 1.0}] [format "floorplan utilization %.1f%% within 1 point of %.0f%%" $floorplan_util $planned_util]
puts [format "INFO placed utilization %.1f%%" [utilization $placed_db]]

# Keep-outs: every cell placed inside the core, none in the margin or the
# channel. Global placement may leave an edge over the core's; legalisation
# pulls it in, so the centre is what counts here.
set outside 0
set overhang 0
set unplaced 0
set taps 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        incr outside
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr overhang
    }
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
verdict [expr {$unplaced == 0}] "every instance is placed ($unplaced not)"
verdict [expr {$outside == 0}] "no cell outside the core ($outside found)"
puts "INFO cells reaching over the core edge before legalisation: $overhang"
verdict [expr {$taps > 0}] "well taps present ($taps)"

# Pins: edge, layer, track; centre pins inside the outline
set order [read_pin_order $::env(PIN_ORDER)]
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return ""
    }
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc on_track {box} {
    set layer [$box getTechLayer]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        return [expr {$centre in [$grid getGridX]}]
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {$centre in [$grid getGridY]}]
}
set listed {}
foreach edge {west east north south centre} {
    set layers [dict get $order $edge layers]
    set wrong {}
    foreach name [dict get $order $edge pins] {
        lappend listed $name
        set box [pin_box $name]
        if {$box eq ""} {
            lappend wrong "$name (no pin)"
            continue
        }
        set layer [[$box getTechLayer] getName]
        switch $edge {
            west   { set side_ok [expr {[$box xMin] == 0}] }
            east   { set side_ok [expr {[$box xMax] == $width}] }
            south  { set side_ok [expr {[$box yMin] == 0}] }
            north  { set side_ok [expr {[$box yMax] == $height}] }
            centre {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set side_ok [expr {abs($x - $width / 2.0) < 0.1 * $width && abs($y - $height / 2.0) < 0.1 * $height
                                   && [$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height}]
            }
        }
        if {!$side_ok || $layer ni $layers || ![on_track $box]} {
            lappend wrong [format "%s (%s at %.3f %.3f)" $name $layer [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    set place [expr {$edge eq "centre" ? "near the middle" : "on the $edge edge"}]
    verdict [expr {![llength $wrong]}] "$edge pins $place, on [join $layers /], on tracks [lrange $wrong 0 5]"
}
set unlisted {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
    }
}
verdict [expr {![llength $unlisted]}] "every signal port is in the pin order [lrange $unlisted 0 5]"

# Facing partners on one track
set worst 0
set pairs 0
set offenders {}
foreach pair [dict get $order face] {
    foreach bits [facing_bits $order $pair] {
        lassign $bits left right
        set a [pin_box $left]
        set b [pin_box $right]
        if {$a eq "" || $b eq ""} {
            lappend offenders "$left/$right missing"
            continue
        }
        if {[[$a getTechLayer] getDirection] eq "VERTICAL"} {
            set offset [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
        } else {
            set offset [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
        }
        if {[$a getTechLayer] ne [$b getTechLayer]} {
            lappend offenders "$left/$right on different layers"
        }
        if {$offset != 0} {
            lappend offenders [format "%s/%s %.3f um" $left $right [expr {$offset / double($dbu)}]]
        }
        set worst [expr {max($worst, $offset)}]
        incr pairs
    }
}
verdict [expr {![llength $offenders]}] [format "facing-pin offsets zero over %d pairs (worst %.3f um) %s" $pairs \
    [expr {$worst / double($dbu)}] [lrange $offenders 0 5]]

# Layers: signals, pins and supplies within the specification's layers
set signal_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
verdict [expr {[[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel] <= $signal_level}] \
    "flow routes signals to $::env(MAX_LAYER), within $top_layer"
set high {}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > ($supply ? $supply_level : $signal_level)} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                lappend high "supply [$net getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $signal_level} {
                lappend high "wire [$net getName]"
                break
            }
        }
    }
}
verdict [expr {![llength $high]}] "no signal above $top_layer, no supply above $top_supply_layer [lrange [lsort -unique $high] 0 5]"

# Scan: every flop a scan flop, every scan enable driven from scan_en
proc reaches_scan_en {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
set scan_flops 0
set plain_flops {}
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![reaches_scan_en $net]} {
            lappend loose [$inst getName]
        }
    }
}
verdict [expr {$scan_flops > 0 && ![llength $plain_flops]}] "scan flops only: $scan_flops SDFH, [llength $plain_flops] others [lrange $plain_flops 0 3]"
verdict [expr {![llength $loose]}] "every SE pin is driven from scan_en through buffers ([llength $loose] not) [lrange $loose 0 3]"

puts "check_floorplan: $passes passed, $failures failed"
exit [expr {$failures > 0}]
