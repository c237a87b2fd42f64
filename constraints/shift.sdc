# nrx scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
# The tester's shift clock reaches all three clock ports together, so it is one clock with three sources.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_mac clk_fab}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold scan_en high, so every flop shifts and every regional gate stays open.
set_case_analysis 1 [get_ports scan_en]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 280 [get_clocks scan_clk]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# every port, a quarter of the shift period
set outside [at_mean_arrival scan_clk]
set data_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
  m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp* cmd_valid cmd_data* cpl_ready txrd_in* scan_in*}]
set_input_delay {*}$outside -max 2500 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# The reset inputs are asserted asynchronously and released through synchronizers in this mode too, so their
# paths are bounded instead of timed to the shift clock.
set reset_ports [get_ports {rst_core_n rst_mac_n rst_fab_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports
