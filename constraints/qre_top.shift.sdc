# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# both clocks from the tester, 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]

# Shift mode holds the scan enable and the test mode high, which selects the
# scan input of every scan flop, opens every clock gate and drives the resets
# straight from their pins. The tester pulses both clocks in phase, so the few
# paths between them are timed as synchronous.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# every port, against the clock of its side
set outside [at_mean_arrival core_clk]
set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] reg_rst_n scan_in[8]}]
set register_outputs [get_ports {csr_ack csr_rdata[*] csr_error scan_out[8]}]
set core_inputs [get_ports -filter "direction == input" {host_* dev_* core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" {host_* dev_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 50 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$register_side -max 3000 $register_inputs
set_input_delay {*}$register_side -min 50 $register_inputs
set_output_delay {*}$register_side -max 3000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# register crossing
# Every chain stays on one clock, and with the scan enable held high each
# scan flop takes its scan input. A path between reg_clk and core_clk ends
# at a data input that shift does not select, so it has no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
