# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# core clock, 850 MHz
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# register clock, 200 MHz, asynchronous to core_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Functional mode holds the scan enable and the test mode low, which selects
# the functional D input of every scan flop, lets the clock gates follow
# their enables and hands the resets to their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The park queue and staging macros have only a typical view, so their own
# delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# The slices enter as the Liberty cell of their views, which hold one
# clock-to-output table per arc, taken from the slice's latest path
# (OpenSTA's write_timing_model). A hold check here would read the slices'
# outputs late: at FF the view of slice-b10s gives dreq_hdr[75] 204 ps from
# the clock pin, where the slice's earliest path takes 189.5 ps and its
# latest 202.2 ps without derates. Their early derate is therefore
# 0.95 x 189.5 / 202.2 = 0.89 (flat timing of top-b10t read that path
# 10.5 ps under the hold slack that the views gave). In a flat netlist the
# cell does not exist and this line matches nothing.
set_timing_derate -early 0.89 -cell_delay [get_lib_cells */qre_slice]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# host fabric, west edge
set outside [at_mean_arrival core_clk]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max 530 $host_inputs
set_input_delay {*}$outside -min 50 $host_inputs
set_output_delay {*}$outside -max 530 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# device link, east edge
set device_inputs [get_ports -filter "direction == input" dev_*]
set device_outputs [get_ports -filter "direction == output" dev_*]
set_input_delay {*}$outside -max 470 $device_inputs
set_input_delay {*}$outside -min 50 $device_inputs
set_output_delay {*}$outside -max 470 $device_outputs
set_output_delay {*}$outside -min 0 $device_outputs

# scan ports on core_clk chains, idle in this mode
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {0.40 * 1176}] $core_scan_inputs
set_input_delay {*}$outside -min 50 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * 1176}] $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# register port, north edge
set register_side [at_mean_arrival reg_clk]
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$register_side -max 2500 $csr_inputs
set_input_delay {*}$register_side -min 50 $csr_inputs
set_output_delay {*}$register_side -max 2500 $csr_outputs
set_output_delay {*}$register_side -min 0 $csr_outputs

# scan chain 8 runs on reg_clk
set_input_delay {*}$register_side -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$register_side -min 50 [get_ports {scan_in[8]}]
set_output_delay {*}$register_side -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[8]}]

# resets
# Both resets are asserted asynchronously and leave reset through a
# synchronizer in their own domain, so only the wire to the synchronizers is
# bounded, to one period of that domain, and no hold check applies.
set_input_delay {*}$outside 0 [get_ports core_rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# register crossing
# reg_clk and core_clk meet only in the register crossing, where a toggle
# passes a two-flop synchronizer while the address, data and answer it
# qualifies are held stable. Each direction is bounded to one core period,
# so every held bit settles before the toggle is seen, and has no hold check.
# The register reset level crosses beside the request toggle. With the reset
# pin's 5000 above and the 1176 below, the level reaches the core side's
# synchronizer about 6.2 ns after the pin falls, and the toggle that the reset
# clears changes only at the reset's third reg_clk edge, after 10 ns.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
