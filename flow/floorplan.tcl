# Tile outline from the scan netlist's cell area, then rows, tracks and taps
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Square outline at the target utilization. The side is a whole number of
# grid steps (0.192 um, common to the M4, M5 and M6 pitches), and so is the
# channel, so the tile pitch keeps facing pins of every copy on one track.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set grid $::env(TRACK_GRID)
set margin $::env(CORE_MARGIN)
set util $::env(UTIL)

set core_side [expr {sqrt($cell_area / $util)}]
set steps [expr {round(($core_side + 2 * $margin) / $grid)}]
set die_side [expr {$steps * $grid}]
set core_width [expr {floor(($die_side - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_side - 2 * $margin) / $row_height + 1e-6) * $row_height}]

# The core's corner sits a whole number of sites and rows from the die's
if {abs($margin / $site_width - round($margin / $site_width)) > 1e-6 ||
    abs($margin / $row_height - round($margin / $row_height)) > 1e-6} {
    error "core margin $margin um is not a whole number of sites and rows"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Tracks as the kit sets them
source $platform/openRoad/make_tracks.tcl

# Well taps in every row, end caps at both ends
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

set core_area [expr {$core_width * $core_height}]
set pitch [expr {$die_side + $::env(CHANNEL)}]
puts [format "RESULT outline %.3f x %.3f um, core %.3f x %.3f um, pitch %.3f um (%d grid steps)" \
    $die_side $die_side $core_width $core_height $pitch [expr {round($pitch / $grid)}]]
puts [format "RESULT cell area %.1f um2, utilization %.1f%%" $cell_area [expr {100 * $cell_area / $core_area}]]

stage_done
