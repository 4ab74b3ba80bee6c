# clocks, all from the tester at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx${lane}_clk -period 10000 [get_ports rx${lane}_clk]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift mode: chains shift, clock gates open, resets straight from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# every port at 40% of the shift period, on the clock of the logic behind it
set budget 4000
set port_clocks [dict create \
  rx0_clk {rx0_data* rx0_valid rx0_rst_n scan_in[0] scan_out[0]} \
  rx1_clk {rx1_data* rx1_valid rx1_rst_n scan_in[1] scan_out[1]} \
  rx2_clk {rx2_data* rx2_valid rx2_rst_n scan_in[2] scan_out[2]} \
  rx3_clk {rx3_data* rx3_valid rx3_rst_n scan_in[3] scan_out[3]} \
  apb_clk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* apb_rst_n
           apb_prdata* apb_pready apb_pslverr apb_irq scan_in[4] scan_out[4]} \
  core_clk {m_axis_t* hif_np_ok tx_* core_rst_n scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
            scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
            scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
dict for {clock names} $port_clocks {
  set reference [at_mean_arrival $clock]
  set inputs [get_ports $names -filter "direction == input"]
  set outputs [get_ports $names -filter "direction == output"]
  set_input_delay {*}$reference -max $budget $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max $budget $outputs
  set_output_delay {*}$reference -min 0 $outputs
}
