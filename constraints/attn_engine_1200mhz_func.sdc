# times in ps, capacitance in fF

# core_clk
create_clock -name core_clk -period 833 -waveform {0 416.5} [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
create_clock -name cfg_clk -period 1666 -waveform {0 833} [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 20 ps apart at the block's edge, so paths
# between the domains carry that skew on top of the uncertainty of each clock.
set_clock_uncertainty -setup 48 -from core_clk -to cfg_clk
set_clock_uncertainty -setup 48 -from cfg_clk -to core_clk
set_clock_uncertainty -hold 28 -from core_clk -to cfg_clk
set_clock_uncertainty -hold 28 -from cfg_clk -to core_clk

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the
# cells, on their delays and on their setup and hold times alike.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_*]

# Functional mode holds the scan enable low, which also leaves every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set cfg_clock [at_mean_arrival cfg_clk]

# input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 425 $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 380 $stream_out
set_output_delay {*}$core_clock -min 0 $stream_out
set_input_delay {*}$core_clock -max 425 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# core reset
set_input_delay {*}$core_clock -max 425 [get_ports core_rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports core_rst_n]

# registers, interrupt and cfg reset
set cfg_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready cfg_rst_n}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$cfg_clock -max 940 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 940 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# scan ports, idle in this mode
set_input_delay {*}$core_clock -max 425 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
