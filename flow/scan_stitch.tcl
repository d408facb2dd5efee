# Scan chains stitched by location after global placement
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN_CHAINS holds one triple per segment (input port, output port, east or
# west), in the order of the bands that they take from south to north
set chains {}
foreach {in_port out_port direction} $::env(SCAN_CHAINS) {
    if {$direction ni {east west}} {
        error "chain $in_port runs $direction, not east or west"
    }
    lappend chains [list $in_port $out_port $direction]
}
set keep_off_end [expr {[info exists ::env(SCAN_KEEP_OFF_END)] ? $::env(SCAN_KEEP_OFF_END) : {}}]

# Scan flops and their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < [llength $chains]} {
    error "$flop_count scan flops for [llength $chains] chains"
}

# Bands of equal count by y. Inside a band the chain runs as a serpentine of
# narrow columns in its direction of travel. The column width w minimizes
# the band's wire, about (W / w) H for the vertical runs and n w / 3 for the
# jitter across each column.
set by_y [lsort -integer -index 2 $flops]
set core [$block getCoreArea]
set core_width [expr {double([$core dx])}]
set segments {}
set start 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set end [expr {($index + 1) * $flop_count / [llength $chains]}]
    set band [lrange $by_y $start [expr {$end - 1}]]
    set start $end
    set direction [lindex $chains $index 2]

    set height [expr {max(1.0, double([lindex $band end 2] - [lindex $band 0 2]))}]
    set column [expr {max(0.5 * $dbu, sqrt(3.0 * $core_width * $height / [llength $band]))}]
    set keyed {}
    foreach flop $band {
        set x [expr {[lindex $flop 1] - [$core xMin]}]
        if {$direction eq "west"} {
            set x [expr {$core_width - $x}]
        }
        set column_index [expr {int($x / $column)}]
        set y [lindex $flop 2]
        set rank [expr {$column_index % 2 ? -$y : $y}]
        lappend keyed [list $column_index $rank [lindex $flop 0]]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }

    # A synchronizer's first stage must not drive the chain's output port
    if {$keep_off_end ne "" && [string match $keep_off_end [[lindex $ordered end] getName]]} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    lappend segments [list {*}[lindex $chains $index] $ordered [format %.2f [expr {$column / $dbu}]]]
}

# Connect each segment: port, SI, QN to the next SI, last QN to the port
set removed 0
foreach segment $segments {
    lassign $segment in_port out_port direction ordered column
    set in_term [$block findBTerm $in_port]
    set out_term [$block findBTerm $out_port]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "no port $in_port or $out_port"
    }

    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $in_port]
        $in_term connect $net
    }
    foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "[$inst getName] SI is already connected"
        }
        $si connect $net
        set net [output_net $inst]
    }

    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {$old ne "NULL"} {
        set before [llength [$block getInsts]]
        remove_dead_drivers $old
        incr removed [expr {$before - [llength [$block getInsts]]}]
    }
}

# Every scan flop in exactly one chain, every SE on the scan enable
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
foreach flop $flops {
    set inst [lindex $flop 0]
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        error "[$inst getName] is in no chain"
    }
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "[$inst getName] SE is not on $::env(SCAN_ENABLE)"
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] has its test enable off $::env(SCAN_ENABLE)"
    }
}

# Chain list for the shift simulation
write_scan_list $::env(SCAN_LIST) flow/scan_stitch.tcl $segments
foreach segment $segments {
    lassign $segment in_port out_port direction ordered column
    puts [format "RESULT chain %s to %s: %d flops, %s, columns %s um" $in_port $out_port \
        [llength $ordered] [expr {[llength $ordered] % 2 ? "inverting" : "non-inverting"}] $column]
}
puts "RESULT stitched $flop_count scan flops in [llength $segments] chains, removed $removed tie cells and buffers"

stage_done
