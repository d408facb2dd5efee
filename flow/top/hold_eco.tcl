# Hold ECO on the routed top, after the VT ECO: hold buffers for the checks
# into the tiles that flat timing reads worse than the tiles' timing models
# do, with only the nets of new cells rerouted.
#
# The tiles' clock pins take the margins of flow/top/tile_margins.tcl. The
# session reads the VT ECO's database, which is finished (fill, and nets
# named after their ports, flow/finish.tcl), with the SPEF of the VT ECO's
# input (its swaps changed no wire), and never extracts: extraction in the
# session drops the router's patches, and on such a database the detailed
# router of run hold-eco-1 counted 1,032,745 markers by 30% of its first
# pass, where on a database read from file (run hold-eco-3) it counted 102
# at 20%.
#
# Order: fillers out, incremental global route started, functional hold
# repair at FF (setup guarded at SS), shift hold repair, only new cells
# legalized, wires of every net on a new cell destroyed, incremental global
# route ended, detailed route. A database with no miss goes out without its
# fillers, which the final stage places again.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/top/tile_margins.tcl

set block [ord::get_db_block]
foreach {corner file} $::env(HOLD_SPEF) {
    read_spef -corner $corner $file
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
apply_dont_use 1

# worst hold into each tile, and over the design, in one mode
proc report_hold {label} {
    sta::find_timing_cmd 0
    set worst {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} continue
        set name [string map {\\ {}} [$inst getName]]
        set slack 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [sta::find_pin [string map {\\ {}} [$iterm getName]]]
            if {[llength [get_property $pin clocks]]} continue
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < $slack} {
                set slack $value
            }
        }
        lappend worst "$name [format %.1f $slack]"
    }
    puts [format "RESULT hold eco %s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
              [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    puts "RESULT hold eco $label, worst hold into each tile (ps): [join $worst {, }]"
}
proc report_shift_hold {label} {
    read_constraints $::env(SHIFT_SDC)
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    set_false_path -from [get_ports $::env(SCAN_ENABLE)]
    report_hold "$label, shift"
    read_constraints $::env(FUNC_SDC)
}
report_shift_hold before
report_hold "before, func"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
# the guard layer of the global route stage (flow/global_route.tcl)
if {[info exists ::env(GRT_GUARD_LAYER)] && $::env(GRT_GUARD_LAYER) ne ""} {
    set guard $::env(GRT_GUARD_LAYER)
    set_routing_layers -signal M2-$guard -clock $::env(CLOCK_MIN_LAYER)-$guard
    set_global_routing_layer_adjustment $guard 1.0
}
global_route -start_incremental
repair_function_timing 0
repair_shift_hold

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "RESULT hold eco: [llength $changed] new or resized cells"
if {![llength $changed]} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    puts "RESULT hold eco: nothing to repair"
    stage_done
    exit
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "RESULT hold eco: wires of [dict size $nets] nets destroyed: [lrange [lsort [dict keys $nets]] 0 19] ..."
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/9_hold_congestion.rpt

# the route's layers (flow/detail_route.tcl). A second detailed route of
# this top's routed database stopped in its third pass on a pin without
# access point (DRT-1231) on a net that the ECO had not touched, with the
# clock roots' non-default rules in place (runs hold-eco-4, drt-test-3);
# with every non-default rule taken off first, the route ended clean after
# its first pass (run hold-eco-5). The rules only widen the clock roots'
# spacing for the router; the wires already laid stay as they are. Should
# the router still stop on DRT-1231, the named pin's net loses its wires
# and the route starts again, at most three times (the pin's name is read
# from this stage's log).
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr cleared }
}
puts "RESULT hold eco: non-default rules taken off $cleared nets"
set attempts 0
while {[catch {detailed_route -droute_end_iter $::env(DRT_END_ITER) \
                   -output_drc $::env(REPORT_DIR)/9_hold_drc.rpt \
                   -drc_report_iter_step 1 \
                   -verbose 1} message]} {
    if {![string match *DRT-1231* $message] || [incr attempts] > 3} {
        error $message
    }
    set log [read [open $::env(LOG_FILE)]]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
        error "DRT-1231 without a pin name in $::env(LOG_FILE)"
    }
    set name [lindex $pins end]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "DRT-1231 on $name, an instance that the database lacks"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "RESULT hold eco: DRT-1231 on $name, wires of net [$net getName] destroyed, route started again"
}
set markers 0
if {[file exists $::env(REPORT_DIR)/9_hold_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $::env(REPORT_DIR)/9_hold_drc.rpt]]]
}
puts "RESULT 9_hold: $markers router violations"
check_placement
stage_done
