# Timing ECO on the routed database: repair what extraction still shows,
# then reroute only the nets whose pins changed. A clean database is written
# back unchanged.
#
# Order of a round: extract, start the incremental global route, repair,
# legalize only the new and resized cells, destroy the wires of every net
# on a new or resized cell, end the incremental global route, detailed route.
# ECO_CLOCK_SLEW_PS (at the slowest corner loaded) upsizes the clock driver
# of any register clock pin above it, one step of CLOCK_BUFFERS. Sign-off
# holds clock pins to 60 ps at TT; in run tile-r09 the one pin at 62.4 ps
# there had 69.2 ps at SS, and the next 55.2 ps at TT had 62.6 ps at SS.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

set spef [file rootname $::env(OUTPUT_ODB)]_extracted.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitic_estimates
apply_dont_use 1

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set ports [buffer_shared_outputs $::env(PORT_BUFFER)]
sta::find_timing_cmd 0
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "RESULT eco before: setup WNS %.1f ps, hold WNS %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
# the guard layer of the global route stage, where the level has one
# (flow/global_route.tcl)
if {[info exists ::env(GRT_GUARD_LAYER)] && $::env(GRT_GUARD_LAYER) ne ""} {
    set guard $::env(GRT_GUARD_LAYER)
    set_routing_layers -signal M2-$guard -clock M4-$guard
    set_global_routing_layer_adjustment $guard 1.0
}
global_route -start_incremental
set clocks 0
if {[info exists ::env(ECO_CLOCK_SLEW_PS)] && $::env(ECO_CLOCK_SLEW_PS) ne ""} {
    set clocks [upsize_clock_drivers $::env(ECO_CLOCK_SLEW_PS) $::env(CLOCK_BUFFERS)]
}
repair_design_margin
repair_function_timing
repair_shift_hold

# Only new and resized cells may move
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "RESULT eco: [llength $changed] new or resized cells"
if {![llength $changed]} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    puts "RESULT eco: nothing to repair"
    stage_done
    exit
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Old wires of every net on a new or resized cell go before the incremental
# global route ends, so that the router takes those nets from new guides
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
puts "RESULT eco: wires of [dict size $nets] nets destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/9_eco_congestion.rpt

set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
# DRT_END_ITER, where set, ends the router as in the stage before it
set end_iter {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    set end_iter [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route {*}$end_iter \
    -output_drc $::env(REPORT_DIR)/9_eco_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1

set markers 0
if {[file exists $::env(REPORT_DIR)/9_eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $::env(REPORT_DIR)/9_eco_drc.rpt]]]
}
puts "RESULT 9_eco: $markers router violations"

check_placement
set ::env(STAGE_NAME) 9_eco
source $::env(FLOW_DIR)/report_stage.tcl

stage_done
