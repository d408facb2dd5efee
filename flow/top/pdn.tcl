# Top power grid: rails in the column and strip, M7 straps, M8 and M9 mesh

source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Array geometry from the placed tiles
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_tile"} {
    lappend tile_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set tile_w [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  }
}
set tile_x [lsort -real -unique $tile_x]
set array_x [lindex $tile_x 0]
set pitch_x [expr {[lindex $tile_x 1] - $array_x}]
set channel [expr {$pitch_x - $tile_w}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 pairs across the column, clear of its east edge
set strap 0.544
set gap 0.2
set column_pitch 10.752
set column_straps [expr {2 * int(($array_x - $channel) / $column_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $strap -spacing $gap -pitch $column_pitch -offset 1.0 \
  -number_of_straps $column_straps

# One M7 pair in each channel and in the east margin. These are the only
# straps that reach the strip's rails east of the column, because a via stack
# from M2 over a tile column would cut the M5 wires of the pass-through bus.
set channel_offset [expr {$array_x - $channel + ($channel - 2 * $strap - $gap) / 2.0}]
add_pdn_stripe -grid top -layer M7 -width $strap -spacing $gap -pitch $pitch_x -offset $channel_offset \
  -number_of_straps [expr {2 * ([llength $tile_x] + 1)}]

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 8.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 8.4 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps onto the tile's M6 straps, clear of the clock trunk over
# the tile centre. They run on over the strip and the band, where they take
# the rails' via stacks. At a quarter of the tile's width, the strip's trunk
# drivers stood 13.7 um from the nearest stack and their rails dropped 49 mV
# (run top_full_s5), so they stand at an eighth.
define_pdn_grid -name tiles -macro -cells scu_tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width $strap -spacing $gap -pitch [expr {$tile_w / 8.0}] \
  -offset [expr {$tile_w / 16.0}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs: their M4 supply bars meet the column's M7 straps by stacked vias
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M7}

pdngen

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

stage_done
