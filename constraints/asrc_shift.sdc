# core clock period in ps, the one figure that differs between the grades: 1000 for the base grade
# (1.0 GHz) and 909 for the fast grade (1.1 GHz), from ASRC_CLK_PERIOD, which make sets from GRADE and
# each sign-off configuration sets in its modes' vars; 1000 when it is unset. Shift mode's clocks
# run at 100 MHz in both grades, so only the crossings' bound follows it here
set ::asrc_clk_period [expr {[info exists ::env(ASRC_CLK_PERIOD)] ? $::env(ASRC_CLK_PERIOD) : 1000}]

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# shift mode holds scan shift and the synchronizer bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# the design's maximum transition, the standard cells' characterized limit, on every pin, so that
# sign-off judges the macro inputs too, whose views state no limit of their own
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan chains 0 to 13 shift on clk, chains 14 and 15 on pclk
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  lappend core_scan_inputs scan_in\[$chain\]
  lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -max 4500 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -max 4500 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$apb_clock -max 4500 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$apb_clock -max 4500 [get_ports {scan_out[14] scan_out[15]}]

# functional ports follow the tester at the shift clock
set core_inputs [get_ports {s_valid s_data[*] s_stream[*] fs_in[*] fs_out[*] m_ready}]
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max 4500 $core_inputs
set core_outputs [get_ports {s_ready m_valid m_data[*] m_stream[*]}]
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max 4500 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs

# the tester holds both resets off while the chains shift, so the paths from the
# reset pins, which reach the handshake outputs directly with the synchronizers
# bypassed, do not occur in this mode
set_case_analysis 1 [get_ports {rst_n presetn}]

# no chain crosses between clk and pclk, so the functional crossings keep
# their functional bound
set_max_delay $::asrc_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $::asrc_clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
