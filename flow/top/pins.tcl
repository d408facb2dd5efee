# Top pins from the pin-order file, placed on the top's tracks

source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
set cols 4

# Track origin and pitch of each routing layer, from the tracks that the floorplan made
proc track {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    set grid [$tracks getGridPatternX 0]
  } else {
    set grid [$tracks getGridPatternY 0]
  }
  lassign $grid origin count step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc snap_to_track {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Bits of each signal port in ascending order
set bits {}
set all {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lappend all $name
  if {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}
proc expand {port} {
  global bits
  if {[dict exists $bits $port]} {
    set names {}
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
      lappend names [lindex $bit 1]
    }
    return $names
  }
  foreach base [dict keys $bits] {
    foreach bit [dict get $bits $base] {
      if {[string map {\\ {}} [lindex $bit 1]] eq $port} {
        return [list [lindex $bit 1]]
      }
    }
  }
  error "pin order names $port, which the netlist does not have"
}

# Tile origins by row and column, from the placed tiles
set array_top 0
set array_bottom $die_h
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_tile"} continue
  set box [$inst getBBox]
  lappend tile_x [$box xMin]
  set array_top [expr {max($array_top, double([$box yMax]) / $dbu)}]
  set array_bottom [expr {min($array_bottom, double([$box yMin]) / $dbu)}]
  lappend tile_boxes $box $inst
}
set tile_x [lsort -integer -unique $tile_x]
set array_mid [expr {($array_top + $array_bottom) / 2.0}]

proc tile_pin_x {inst pin_name} {
  global dbu
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# West groups on one layer, four tracks apart
set pitch_steps 4
set placed {}
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set ports [lassign $line edge layer place]
  set names {}
  foreach port $ports {
    lappend names {*}[expand $port]
  }

  switch $edge {
    west {
      lassign [track $layer y] origin pitch
      set step [expr {$pitch_steps * $pitch}]
      switch $place {
        north { set centre [expr {($array_top + $die_h) / 2.0}] }
        middle { set centre $array_mid }
        default { error "unknown place $place on the west edge" }
      }
      set top [expr {$centre + ([llength $names] - 1) * $step / 2.0}]
      if {$place eq "north"} {
        set top [expr {min($top, $die_h - 1.0)}]
      }
      set top [snap_to_track $top $origin $pitch]
      set width [[[ord::get_db_tech] findLayer $layer] getWidth]
      set k 0
      foreach name $names {
        set y [expr {$top - $k * $step}]
        place_pin -pin_name $name -layer $layer -location [list 0 $y] \
          -pin_size [list 0.192 [expr {double($width) / $dbu}]] -force_to_die_boundary
        lappend placed $name
        incr k
      }
    }
    north - south {
      # bit 128c+i sits over tile column c, on the x of that tile's pin i
      set per_tile [expr {[llength $names] / $cols}]
      set width [[[ord::get_db_tech] findLayer $layer] getWidth]
      foreach {box inst} $tile_boxes {
        set on_edge [expr {$edge eq "north" ? [$box yMax] == round($array_top * $dbu) : [$box yMin] == round($array_bottom * $dbu)}]
        if {!$on_edge} continue
        set col [lsearch $tile_x [$box xMin]]
        for {set i 0} {$i < $per_tile} {incr i} {
          set name [lindex $names [expr {$col * $per_tile + $i}]]
          set x [tile_pin_x $inst "$place\[$i\]"]
          set y [expr {$edge eq "north" ? $die_h : 0}]
          place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list [expr {double($width) / $dbu}] 0.192] -force_to_die_boundary
          lappend placed $name
        }
      }
    }
    default {
      error "unknown edge $edge in the pin order"
    }
  }
}
close $file

# Every signal port placed, exactly once
set missing {}
foreach name $all {
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "pin order leaves out [llength $missing] ports: [lrange $missing 0 9]"
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "pin order places some ports twice"
}
puts "RESULT pins placed: [llength $placed] ports"

stage_done
