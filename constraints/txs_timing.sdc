# Clocks, ports and exceptions of TXS. The mode file sets the periods, scan_en and its delay, the
# port budgets (resid_delay, result_delay, axi_delay: the external share of each path) and the
# reset bound. Times in ps, capacitances in fF.

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock, divided from clk outside the block with rising edges aligned
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# scan enable
if {$scan_enable ne "free"} {
  # The functional mode holds scan_en low.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads
# The hand-off timing views leave the driver out, or it would be counted into every arc.
if {![info exists handoff_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file macros come with a typical view only, so they get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# Synthesis charges the whole clock tree to port paths on a real clock, so it takes the budgets on
# virtual clocks of the same periods, which count from the edge at the registers.
if {[info exists virtual_port_clocks]} {
  create_clock -name clk_ports -period $core_period
  create_clock -name axi_clk_ports -period $axi_period
  set_clock_uncertainty -setup 28 [get_clocks {clk_ports axi_clk_ports}]
  set_clock_uncertainty -hold 8 [get_clocks {clk_ports axi_clk_ports}]
  set core_reference {-clock clk_ports}
  set axi_reference {-clock axi_clk_ports}
}

# residual port
set resid_inputs [get_ports {resid_valid resid_data[*] resid_last}]
set_input_delay {*}$core_reference -max $resid_delay $resid_inputs
set_input_delay {*}$core_reference -min 0 $resid_inputs
set_output_delay {*}$core_reference -max $resid_delay [get_ports resid_ready]
set_output_delay {*}$core_reference -min 0 [get_ports resid_ready]

# result port
set_input_delay {*}$core_reference -max $result_delay [get_ports result_ready]
set_input_delay {*}$core_reference -min 0 [get_ports result_ready]
set_output_delay {*}$core_reference -max $result_delay [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {result_valid result_data[*]}]

# AXI4-Lite port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_reference -max $axi_delay $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max $axi_delay $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# scan port: chains 0 to 6 on clk and chain 7 on axi_clk, half a period each way
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max [expr {$core_period / 2}] $core_chains
set_input_delay {*}$core_reference -min 0 $core_chains
set_input_delay {*}$axi_reference -max [expr {$axi_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_reference -min 0 [get_ports {scan_in[7]}]

set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_reference -max [expr {$core_period / 2}] $core_chains
set_output_delay {*}$core_reference -min 0 $core_chains
set_output_delay {*}$axi_reference -max [expr {$axi_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_reference -min 0 [get_ports {scan_out[7]}]

# Layout and the shift mode time scan_en as data. Layout does so to give the shift paths their
# hold buffers, with no delay outside, so that the buffer tree to some 11,000 scan-enable pins is
# sized for a full period. The shift mode does so because the timer passes no clock through a
# clock gate whose test enable is held at 1, which would leave every gated register of the chains
# untimed; with the port free, both the chain links and the capture paths are timed at the shift
# clock, and the tester takes half the period, as at the scan inputs.
if {$scan_enable eq "free"} {
  set_input_delay {*}$core_reference -max $scan_enable_delay [get_ports scan_en]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# resets
# Both resets are asynchronous at the pins and enter through two-flop synchronizers that pass the
# assertion as well as the release. The bound keeps each input's wire to its first flop within one
# core cycle.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
