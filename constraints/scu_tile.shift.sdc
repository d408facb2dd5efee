# scu_tile scan shift mode (ps, fF)

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation, 5% either way on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# scan_mode is held high while the chains shift
set_case_analysis 1 [get_ports scan_mode]

# Port environment: a neighbour's BUFx4 drives each input, 5 fF loads each
# output. The tile's timing views are written without the driver (timing_view
# set), which write_timing_model would otherwise count into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets against the mean register clock arrival, the same as in the
# functional mode: 150 ps from a register to an output pin and 450 ps from
# an input pin to its register, which holds the input's hold buffers. The
# rest of the 10 ns shift cycle lies outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set output_budget 150
set input_budget 450
set inputs [get_ports {operand_in[*] verdict_in[*] hit_in[*] scan_east_in[*] scan_west_in[*] rst_n scan_en scan_mode}]
set outputs [get_ports {operand_out[*] verdict_out[*] hit_out[*] scan_east_out[*] scan_west_out[*]}]
set_input_delay {*}$outside -max [expr {$period - $input_budget}] $inputs
set_output_delay {*}$outside -max [expr {$period - $output_budget}] $outputs

# Least input arrival, for hold. The launching register is at least an
# SDFHx1 in SLVT at FF, 23 ps from clock to QN (5 ps clock slew, 0.72 fF).
# Less 50 ps of skew between facing port registers, less 5% of the 220 ps
# of clock latency that each side has of its own below the strip (22 ps),
# less 6 ps that flat timing loses against this stand-alone run:
# 23 - 50 - 22 - 6 = -55 ps.
set launch_clock_to_q 23
set neighbour_skew 50
set own_latency 220
set flat_margin 6
set min_input [expr {$launch_clock_to_q - $neighbour_skew - 2 * 0.05 * $own_latency - $flat_margin}]
set_input_delay {*}$outside -min $min_input $inputs

# The receiving tile keeps its own hold margin on its inputs, so an output
# only has to change after the clock edge
set_output_delay {*}$outside -min 0 $outputs
