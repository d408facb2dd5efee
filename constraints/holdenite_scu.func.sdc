# Holdenite-SCU top, functional mode (ps, fF)

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# mode
# Scan is idle in functional mode: no shift and no test reset override.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port environment
# The block's timing views are written without the input driver (timing_view
# set), because write_timing_model would count it into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west links, the job counter and the scan ports beside them
set link_inputs [get_ports {req_valid req_data* fill_valid fill_data* res_ready scan_in*}]
set link_outputs [get_ports {req_ready fill_ready res_valid res_data* job_count* scan_out*}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# pass-through bus
set_input_delay {*}$outside -max 500 [get_ports {hit_return_in*}]
set_input_delay {*}$outside -min 0 [get_ports {hit_return_in*}]
set_output_delay {*}$outside -max 450 [get_ports {hit_return_out*}]
set_output_delay {*}$outside -min 0 [get_ports {hit_return_out*}]

# tile scan ports
# Inside each tile the scan inputs reach only the SI pins of the chain flops,
# which scan_en = 0 deselects. The sign-off equivalence check, made with
# scan_en = 0 against RTL that never reads the tile's scan inputs, proves that
# they change nothing in this mode. The timer still checks SI, and the tile's
# timing view has no case analysis, so without this the scan hops and the
# chain ends would be timed at the functional clock, against the shift mode's
# hold buffers (setup -224 ps on scan_in[5] after global route, run
# top-route-4). Their hold checks stay, so every endpoint keeps a constraint.
set tiles [get_cells -filter "ref_name == scu_tile" *]
set tile_scan_pins [concat [get_pins -of_objects $tiles -filter "name =~ scan_east_*"] \
  [get_pins -of_objects $tiles -filter "name =~ scan_west_*"]]
# no functional setup path through a tile scan port (above)
set_false_path -setup -through $tile_scan_pins

# reset
# rst_n is asynchronous and enters through the two-stage synchronizer. Its
# delay to the first stage is bounded to keep that flop near the pin, and hold
# is not checked because the synchronizer resolves a late or early edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
