# Hold-buffer share of the tile's cell area, from the routed database (run in openroad)

source [file dirname [info script]]/check_common.tcl
set check HOLD
set limit_pct 8.0

# The flow's own record of hold repair: every log of a stage that repairs hold
set logged 0
set repaired 0
foreach log [expr {[info exists ::env(REPAIR_LOGS)] ? $::env(REPAIR_LOGS) : {}}] {
    if {![file readable $log]} {
        fail $check "repair log $log does not exist"
        continue
    }
    set fh [open $log]
    set text [read $fh]
    close $fh
    set inserted 0
    foreach {line count} [regexp -all -inline {Inserted (\d+) hold buffers} $text] {
        incr inserted $count
    }
    set clean [regexp -all {No hold violations found} $text]
    set runs [expr {[regexp -all {Inserted \d+ hold buffers} $text] + $clean}]
    puts "$check log=$log hold_repairs=$runs inserted=$inserted"
    incr logged $inserted
    incr repaired $runs
}
if {$repaired == 0} {
    fail $check "no hold repair is reported in the logs given ([expr {[info exists ::env(REPAIR_LOGS)] ? $::env(REPAIR_LOGS) : "none"}])"
}

set block [load_block $check TILE_ODB]
set dbu [$block getDbUnitsPerMicron]

# A deliberately broken input: hold buffers worth a tenth of the cell area added
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "hold_heavy"} {
    set master [[$block getDataBase] findMaster HB1xp67_ASAP7_75t_L]
    set total 0.0
    foreach inst [$block getInsts] {
        if {[is_logic_cell [$inst getMaster]]} {
            set total [expr {$total + [area_um2 [$inst getMaster] $dbu]}]
        }
    }
    set added 0
    for {set area 0.0} {$area < 0.1 * $total} {set area [expr {$area + [area_um2 $master $dbu]}]} {
        odb::dbInst_create $block $master "hold[expr {900000 + $added}]"
        incr added
    }
    puts "$check fault=hold_heavy added=$added"
}

# The resizer names the buffers of repair_timing -hold hold<N>
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set area [area_um2 $master $dbu]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0} {
    fail $check "the database holds no standard cells"
    verdict $check
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s buffers=%d logged=%d hold_area_um2=%.1f cell_area_um2=%.1f share_pct=%.2f limit_pct=%.1f" \
    $check $hold_count $logged $hold_area $cell_area $share $limit_pct]
# The share counts the database's cells by name, so the names must cover
# every buffer that the logs report. The resizer's own count (RSZ-0032) can be
# lower than the cells that it makes where it strings several buffers on one
# pin: 2,179 reported against 2,924 hold cells, 2,207 of them driven by
# another hold cell, after the tree stage of run tile-r10.
if {$hold_count < $logged} {
    fail $check "$hold_count cells named like hold buffers, but the logs report $logged inserted"
}
if {$share >= $limit_pct} {
    fail $check [format "hold buffers take %.2f%% of the cell area" $share]
}
verdict $check
