# Timing ECO on the routed database: repair what extraction still shows,
# then reroute incrementally. A clean database is written back unchanged.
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

# Only new and resized cells may move
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# the new port nets have no extracted wire; the few um to the port are left out
set ports [buffer_shared_outputs $::env(PORT_BUFFER)]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "RESULT eco before: setup WNS %.1f ps, hold WNS %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup >= 0 && $hold >= 0 && !$ports} {
    puts "RESULT eco: nothing to repair"
    stage_done
    exit
}

set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
repair_function_timing
repair_shift_hold

set moved 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr moved
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/9_eco_congestion.rpt
puts "RESULT eco: $moved new or resized cells"

# Old wires of every net on a new or resized cell go, so the router takes
# those nets from their new guides
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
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

detailed_route \
    -output_drc $::env(REPORT_DIR)/9_eco_drc.rpt \
    -verbose 1

check_placement
set ::env(STAGE_NAME) 9_eco
source $::env(FLOW_DIR)/report_stage.tcl

stage_done
