# Detailed route on the global route's guides
source $::env(FLOW_DIR)/setup.tcl

set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
# DRT_END_ITER, where set, ends the router before that pass; its markers
# then stay in the routed database and in the report
set end_iter {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    set end_iter [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route \
    -output_drc $::env(REPORT_DIR)/9_route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1 {*}$end_iter

set markers 0
if {[file exists $::env(REPORT_DIR)/9_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $::env(REPORT_DIR)/9_route_drc.rpt]]]
}
puts "RESULT 9_route: $markers router violations"

stage_done
