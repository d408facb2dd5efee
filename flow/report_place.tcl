# Placement figures: slack at SS, area, utilization, cell count, SLVT share, worst paths

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
set stage $::env(STAGE_NAME)

# Cell count and flavour share, taps left out
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "RESULT %s: worst setup slack %.1f ps, TNS %.0f ps" $stage [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
puts [format "RESULT %s: %d cells, %.1f um2, utilization %.1f%%, SLVT %d (%.1f%%)" $stage $cells $area \
    [expr {100 * $area / $core_area}] $slvt [expr {100.0 * $slvt / $cells}]]

# Worst paths with their start, end and depth
set fh [open $report_dir/${stage}_paths.txt w]
puts $fh [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    # pins run from the endpoint back through the launch register to the clock
    set pins [lreverse [[$path_end path] pins]]
    set start_index 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        set inst [$pin instance]
        if {$inst eq "NULL"} {
            if {[get_full_name $pin] ne "clk"} {
                set start_index $index
            }
            continue
        }
        if {[regexp {^(SDF|DFF)} [get_name [$inst cell]]] && [get_name [$pin port]] eq "QN"} {
            set start_index $index
            break
        }
    }
    set instances {}
    foreach pin [lrange $pins $start_index end-1] {
        if {[$pin instance] ne "NULL"} {
            lappend instances [get_full_name [$pin instance]]
        }
    }
    set start [get_full_name [lindex $pins $start_index]]
    set end [get_full_name [lindex $pins end]]
    puts $fh [format "%-8.1f %-6d %-60s %s" [expr {[$path_end slack] * 1e12}] \
        [llength [lsort -unique $instances]] $start $end]
}
close $fh

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_worst.txt
report_design_area
