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

# M7 pairs every 10.752 um across the whole block. Over the tile array the
# grid leaves them out above each tile and its halo, so there they run in the
# strip, the band and the channels, and drop via stacks to the strip's and
# the band's rails. With pairs only in the column and the channels (111.7 um
# apart), a band cell midway between two channels dropped 55.8 mV and a strip
# cell 43.4 mV (run top_full_s6). A pair that would stand within 1.5 um of a
# channel pair is left out.
set strap 0.544
set gap 0.2
set column_pitch 10.752
set column_offset 1.0

# One M7 pair in each channel and in the east margin: the east margin's short
# rails have no other strap.
set channel_offset [expr {$array_x - $channel + ($channel - 2 * $strap - $gap) / 2.0}]
set channel_pairs [expr {[llength $tile_x] + 1}]
add_pdn_stripe -grid top -layer M7 -width $strap -spacing $gap -pitch $pitch_x -offset $channel_offset \
  -number_of_straps $channel_pairs

set die_w [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Tile pins on the north and south edges (hit_in, hit_out on M5) drop
# straight to the ports and to the facing row. A pair over a tile column puts
# a via stack on every strip and band rail, and a stack's M5 pad (0.504 um)
# on a pin's track is a short that the router cannot mend: 36 of run
# top-route-5's 76 markers were hit_return_in wires against the strip's
# stacks. Such a pair therefore moves to the nearest place where each strap
# clears every edge pin's track by the deck's wide-metal spacing on M5
# (0.072 um from the pad, which stands 0.02 um inside the strap) plus a
# little: one pin then passes between the two straps of the pair.
set edge_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_tile"} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] >= [$inst_box yMax] || [$box yMin] <= [$inst_box yMin]} {
      lappend edge_pins [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    } elseif {[$box xMin] > [$inst_box xMin] && [$box xMax] < [$inst_box xMax]} {
      # a central pin (clk, rst_n, scan_en, scan_mode): its net drops on M7
      # from the strip through the channels, so the pairs keep 0.25 um more
      # from it. The clock trunk of tile column 2 ran 0.2 um from a pair's
      # VSS strap in the channels (4 M7 markers, run top_full_s8a).
      lappend edge_pins [list [expr {double([$box xMin]) / $dbu - 0.25}] [expr {double([$box xMax]) / $dbu + 0.25}]]
    }
  }
}
set edge_pins [lsort -unique -real -index 0 $edge_pins]
puts "RESULT tile edge and central pins kept clear of M7 pairs: [llength $edge_pins]"
set pin_clearance 0.075

# offset is the centre of the pair's first strap
proc pair_clear {offset} {
  upvar strap strap gap gap edge_pins edge_pins pin_clearance clearance
  set left [expr {$offset - $strap / 2.0}]
  foreach {low high} [list $left [expr {$left + $strap}] [expr {$left + $strap + $gap}] \
                        [expr {$left + 2 * $strap + $gap}]] {
    foreach pin $edge_pins {
      if {[lindex $pin 1] + $clearance > $low && [lindex $pin 0] - $clearance < $high} {
        return 0
      }
    }
  }
  return 1
}

set column_pairs {}
set moved 0
set dropped 0
for {set k 0} {$column_offset + $k * $column_pitch + $strap + $gap + $strap / 2.0 < $die_w} {incr k} {
  set x [expr {$column_offset + $k * $column_pitch}]
  set clear 1
  for {set j 0} {$j < $channel_pairs} {incr j} {
    set channel_x [expr {$channel_offset + $j * $pitch_x}]
    if {abs($channel_x - $x) < 2 * $strap + $gap + 1.5} {
      set clear 0
    }
  }
  if {!$clear} {
    continue
  }
  if {![pair_clear $x]} {
    set found ""
    for {set step 1} {$step <= 1500 && $found eq ""} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {round(($x + $sign * $step * 0.004) * 1000) / 1000.0}]
        if {[pair_clear $candidate]} {
          set found $candidate
          break
        }
      }
    }
    if {$found eq ""} {
      puts [format "WARNING no clear place for the M7 pair at x %.3f um: left out" $x]
      incr dropped
      continue
    }
    set x $found
    incr moved
  }
  lappend column_pairs $x
}
foreach x $column_pairs {
  add_pdn_stripe -grid top -layer M7 -width $strap -spacing $gap -pitch $column_pitch -offset $x \
    -number_of_straps 1
}
puts [format "RESULT M7 pairs outside the channels: %d, %d of them moved clear of tile edge pins, %d left out" \
  [llength $column_pairs] $moved $dropped]

# M8 and M9 at the deck's widest (2 um) with 1 um between the rails: with
# 1.6 um straps 8.4 um apart the tiles' supply pins read 13.7 mV of drop
# (run top_full_s6), at the top's limit
# M8's rails stand with every edge at least 0.33 um from the ends of the
# tiles' M7 straps (the tile rows' edges): with the VSS centres at 2.54 um
# (offsets count from the core's corner, 0.54 um up), row 1's straps ended
# 26 nm into a VDD rail, and the vias there stood outside M7 (21 markers of
# V7.AUX.1 on the sampled windows, run top_full_s8a). The bump points lie on
# M9 and do not move.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.61
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
# Via arrays 80 nm apart: the default arrays put the V6 cuts 34 nm apart
# against the deck's 45 nm (54,424 markers, run top_full_s6). Two cuts
# across: a stack as wide as the strap (seven cuts, 0.5 um pads on M3 to M5)
# closed 14 M3 tracks at every rail it crossed, and the router left 32 M3
# markers at such pads in the column (run top_full_s8a). The stacks' V5
# layer has one cut either way, and the column's cells dropped at most
# 5.5 mV of the top's 14 mV there.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps onto the tile's M6 straps, clear of the clock trunk over
# the tile centre, an eighth of the tile apart. They end at the tile's halo.
define_pdn_grid -name tiles -macro -cells scu_tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width $strap -spacing $gap -pitch [expr {$tile_w / 8.0}] \
  -offset [expr {$tile_w / 16.0}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs: their M4 supply bars meet the column's M7 straps by stacked vias,
# and by M7 pairs of their own, 2.688 um apart, that join M8. With only
# the column's pairs (10.752 um apart, one of them over the west end of each
# SRAM), a register file's M4 bars carried its current up to 7 um to the
# stacks and read 14.3 mV (2.04%) of drop on VSS (run top_full_s8a). The
# SRAMs' own pairs keep 0.3 um from the column's pairs and 1.2 um from the
# SRAM's east edge. Pdngen takes a macro grid's offsets from the macro's
# origin, so each SRAM master gets a grid of its own, and every instance of
# a master must stand at the same x.
set memory_pitch 2.688
foreach master {fakeram_256x64 fakeregfile_128x64} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend xs [expr {double([[$inst getBBox] xMin]) / $dbu}]
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    }
  }
  if {[llength [lsort -unique -real $xs]] != 1} {
    error "pdn: the $master instances stand at x [lsort -unique -real $xs], not at one x"
  }
  set macro_x [lindex $xs 0]
  set offsets {}
  for {set offset 3.0} {$offset + $strap / 2.0 + $gap + $strap <= $width - 1.2} \
    {set offset [expr {$offset + $memory_pitch}]} {
    set low [expr {$macro_x + $offset - $strap / 2.0 - 0.3}]
    set high [expr {$macro_x + $offset + $strap / 2.0 + $gap + $strap + 0.3}]
    set clear 1
    foreach x $column_pairs {
      if {$x - $strap / 2.0 < $high && $x + $strap / 2.0 + $gap + $strap > $low} {
        set clear 0
      }
    }
    if {$clear} {
      lappend offsets $offset
    }
  }
  define_pdn_grid -name memories_$master -macro -cells $master -voltage_domains CORE -grid_over_boundary
  foreach offset $offsets {
    add_pdn_stripe -grid memories_$master -layer M7 -width $strap -spacing $gap -pitch $memory_pitch \
      -offset $offset -number_of_straps 1
  }
  add_pdn_connect -grid memories_$master -layers {M4 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid memories_$master -layers {M7 M8}
  puts [format "RESULT %s: M7 pairs of its own at %s um from its west edge" $master $offsets]
}

pdngen

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

stage_done
