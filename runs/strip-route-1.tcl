# Experiment of record strip-route-1: the detailed route of the strip clock nets alone,
# on the database before the top's detailed route (8_keepout.odb, INPUT_ODB), at 4 threads.
# VARIANT: wide (the keep-out of flow/top/strip_keepout.tcl), tracks (blockages at M6's
# width on the M6 tracks within 0.115 um of a strip rail), none (no keep-out), grid (no
# keep-out; M6 tracks over the strip only at the middles between two rails).
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set variant $::env(VARIANT)
set obs {}
foreach o [$block getObstructions] { set b [$o getBBox]; if {[[$b getTechLayer] getName] eq "M6"} { lappend obs $o } }
puts "M6 blockages: [llength $obs]"
if {$variant ne "wide"} {
  set rails {}
  foreach o $obs { set b [$o getBBox]; lappend rails [expr {([$b yMin] + [$b yMax]) / 2}]; odb::dbObstruction_destroy $o }
  if {$variant eq "grid"} {
    # M6 tracks over the strip only at the middles between two rails
    set tg [$block findTrackGrid $m6]
    set xs {}
    for {set i 0} {$i < [$tg getNumGridPatternsX]} {incr i} { lappend xs [$tg getGridPatternX $i] }
    set ys {}
    for {set i 0} {$i < [$tg getNumGridPatternsY]} {incr i} { lappend ys [$tg getGridPatternY $i] }
    puts "M6 patterns x $xs y $ys"
    set rails [lsort -integer $rails]
    set pitch [expr {[lindex $rails 1] - [lindex $rails 0]}]
    set first_mid [expr {[lindex $rails 0] - $pitch / 2}]
    set last_mid [expr {[lindex $rails end] + $pitch / 2}]
    lassign [lindex $ys 0] origin count step
    odb::dbTrackGrid_destroy $tg
    set tg [odb::dbTrackGrid_create $block $m6]
    foreach p $xs { $tg addGridPatternX {*}$p }
    set below [expr {int(floor(($first_mid - $step - $origin) / double($step))) + 1}]
    $tg addGridPatternY $origin $below $step
    set mids [expr {($last_mid - $first_mid) / $pitch + 1}]
    $tg addGridPatternY $first_mid $mids $pitch
    set above_origin [expr {$origin + $step * int(ceil(($last_mid + $step - $origin) / double($step)))}]
    set above [expr {$origin + $step * ($count - 1) >= $above_origin ? ($origin + $step * ($count - 1) - $above_origin) / $step + 1 : 0}]
    if {$above > 0} { $tg addGridPatternY $above_origin $above $step }
    puts "M6 tracks: $below below from $origin, $mids at rail middles from $first_mid step $pitch, $above above from $above_origin"
  }
  if {$variant eq "tracks"} {
    set core [$block getCoreArea]
    set tg [$block findTrackGrid $m6]
    set lo [expr {[tcl::mathfunc::min {*}$rails] - 200}]
    set hi [expr {[tcl::mathfunc::max {*}$rails] + 200}]
    set n 0
    foreach y [$tg getGridY] {
      if {$y < $lo || $y > $hi} continue
      set d 1e9
      foreach r $rails { set d [expr {min($d, abs($y - $r))}] }
      if {$d < 115} {
        odb::dbObstruction_create $block $m6 [$core xMin] [expr {$y - 16}] [$core xMax] [expr {$y + 16}]
        incr n
      }
    }
    puts "blocked $n M6 tracks within 0.115 um of a strip rail"
  }
}
set keep 0; set gone 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[regexp {^clock_(feed|register_feed|column|strip|tile)} $name]} { incr keep; continue }
  odb::dbNet_destroy $net
  incr gone
}
puts "nets kept $keep, destroyed $gone"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 4 -verbose 1 -output_drc strip_$variant.drc
write_def strip_$variant.def
