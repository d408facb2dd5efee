# Hand-off views of a hardened block: an abstract, or a timing model at one corner
source $::env(FLOW_DIR)/setup.tcl

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
    # the window of free M6 around the centre pins stays open (flow/pin_window.tcl)
    if {[info exists ::env(CENTRE_PIN_WINDOW)] && $::env(CENTRE_PIN_WINDOW) ne ""} {
        source $::env(FLOW_DIR)/pin_window.tcl
        open_centre_pin_window [ord::get_db_block] $::env(CENTRE_PIN_WINDOW) $::env(OUTPUT)
    }
    puts "RESULT wrote $::env(OUTPUT)"
    exit
}

# One corner a session, since with several loaded every model gets the slow
# clock-to-output. The SDC leaves its port drivers out here, because
# write_timing_model would count the clock driver into every arc and make
# hold at the top look better than flat timing.
if {[llength $::env(CORNERS)] != 1} {
    error "a timing model is written at one corner, not $::env(CORNERS)"
}
# Without SPEF the wires are estimated from placement (views of an unrouted stage)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_parasitic_estimates
}
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
if {$::env(SPEF) eq ""} {
    estimate_parasitics -placement
}
write_timing_model -library_name $::env(TOP)_$::env(CORNERS) -cell_name $::env(TOP) $::env(OUTPUT)
puts "RESULT wrote $::env(OUTPUT)"
