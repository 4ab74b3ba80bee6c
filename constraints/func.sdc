# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx${lane}_clk -period 1000 [get_ports rx${lane}_clk]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# PIPE lanes, timed from the lane clock at the pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rx${lane}_data* rx${lane}_valid"]
  set_input_delay -clock rx${lane}_clk -max 450 $lane_inputs
  set_input_delay -clock rx${lane}_clk -min 0 $lane_inputs
}

# core_clk interfaces, timed from the mean clock arrival at the registers
set core_reference [at_mean_arrival core_clk]
set axis_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$core_reference -max 500 [get_ports {m_axis_tready hif_np_ok}]
set_input_delay {*}$core_reference -min 0 [get_ports {m_axis_tready hif_np_ok}]
set_output_delay {*}$core_reference -max 550 $axis_outputs
set_output_delay {*}$core_reference -min 0 $axis_outputs
set_output_delay {*}$core_reference -max 400 [get_ports tx_*]
set_output_delay {*}$core_reference -min 0 [get_ports tx_*]

# APB4
set apb_reference [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan chains, each in one clock domain (chain 0 to 3 lanes, 4 APB, 5 to 15 core)
set chain_clocks {rx0_clk rx1_clk rx2_clk rx3_clk apb_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk}
foreach clock [lsort -unique $chain_clocks] {
  set scan_reference($clock) [at_mean_arrival $clock]
}
foreach clock $chain_clocks chain [lsearch -all $chain_clocks *] {
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$scan_reference($clock) -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$scan_reference($clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_reference($clock) -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_reference($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
# Each reset is asserted asynchronously and reaches only its reset synchronizers while
# test_mode is low, so it gets a bound instead of a clocked budget.
set_max_delay 600 -ignore_clock_latency -from [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n core_rst_n apb_rst_n}]
# the synchronizers remove the release hazard, so there is no hold to meet at their reset pins
set_false_path -hold -from [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n core_rst_n apb_rst_n}]
