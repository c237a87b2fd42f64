# nrx functional mode

source /opt/signoff/sdc.tcl

# clock_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]

# clock_mac
create_clock -name clk_mac -period 1280 [get_ports clk_mac]
set_clock_uncertainty -setup 30 [get_clocks clk_mac]

# clock_fab
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]

set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, so the flops take their functional data and every regional gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Give the ideal clocks the planned insertion. The regional gates sit at the root and see the edge about 220 ps
  # before the leaves, so their enable paths lose that time. The gates' outputs are set back to the leaves'
  # insertion, because a pin latency holds for the whole fan-out behind it.
  set_clock_latency 280 [get_clocks {clk_core clk_mac clk_fab}]
  set_clock_latency -clock clk_core 60 [get_pins -hierarchical *u_cg_*u_icg/CLK]
  set_clock_latency -clock clk_core 280 [get_pins -hierarchical *u_cg_*u_icg/GCLK]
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

# stream in, clk_mac
set outside [at_mean_arrival clk_mac]
set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$outside -max 576 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 576 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# registers, clk_fab
set outside [at_mean_arrival clk_fab]
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max 1250 $ahb_in
set_input_delay {*}$outside -min 0 $ahb_in
set_output_delay {*}$outside -max 1250 $ahb_out
set_output_delay {*}$outside -min 0 $ahb_out

# write master, clk_core
set outside [at_mean_arrival clk_core]
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}]
set axi_out [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_bready}]
set_input_delay {*}$outside -max 500 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 500 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# commands and completions, clk_core
set channel_in [get_ports {cmd_valid cmd_data* cpl_ready}]
set channel_out [get_ports {cmd_ready cpl_valid cpl_data*}]
set_input_delay {*}$outside -max 450 $channel_in
set_input_delay {*}$outside -min 0 $channel_in
set_output_delay {*}$outside -max 450 $channel_out
set_output_delay {*}$outside -min 0 $channel_out

# crossing bus, clk_core
set_input_delay {*}$outside -max 550 [get_ports txrd_in*]
set_input_delay {*}$outside -min 0 [get_ports txrd_in*]
set_output_delay {*}$outside -max 550 [get_ports txrd_out*]
set_output_delay {*}$outside -min 0 [get_ports txrd_out*]

# scan ports
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# The scan inputs reach only the scan pins of the flops, which this mode does not select, so they are held.
set_case_analysis 0 [get_ports scan_in*]
# The scan outputs show the last flop of each chain, in whichever domain the chain runs, and the functional
# budgets give them none. Their paths are bounded as those of a crossing.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks {clk_core clk_mac clk_fab}] -to [get_ports scan_out*]
set_false_path -hold -from [get_clocks {clk_core clk_mac clk_fab}] -to [get_ports scan_out*]

# resets
# Each reset input is asserted asynchronously and released through a synchronizer in its own domain, so its
# paths are bounded instead of timed to a clock, and hold does not apply.
set reset_ports [get_ports {rst_core_n rst_mac_n rst_fab_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# ingress FIFO crossings
# The Gray-coded write pointer crosses through a two-flop synchronizer. The bound keeps the bits of a pointer
# within one clk_core period of each other, so the reader sees a neighbouring value.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_ing.wptr_gray*] -to [get_cells u_ing.u_sync_wptr.stage1*]
set_false_path -hold -from [get_cells u_ing.wptr_gray*] -to [get_cells u_ing.u_sync_wptr.stage1*]
# The read pointer crosses into clk_mac the same way.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_ing.rptr_gray*] -to [get_cells u_ing.u_sync_rptr.stage1*]
set_false_path -hold -from [get_cells u_ing.rptr_gray*] -to [get_cells u_ing.u_sync_rptr.stage1*]
# The stream permission is one registered flag through a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_ing.allow_core*] -to [get_cells u_ing.u_sync_allow.stage1*]
set_false_path -hold -from [get_cells u_ing.allow_core*] -to [get_cells u_ing.u_sync_allow.stage1*]
# The sideband entries are written a clk_mac cycle before the write pointer that covers them crosses, and are
# read only behind the synchronized pointer, so they are held while clk_core samples them.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_ing.side*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_ing.side*] -to [get_clocks clk_core]

# register handshake crossings
# The request toggle crosses into clk_core through a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_regs.request*] -to [get_cells u_regs.u_sync_request.stage1*]
set_false_path -hold -from [get_cells u_regs.request*] -to [get_cells u_regs.u_sync_request.stage1*]
# The acknowledge toggle crosses back into clk_fab through a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_regs.acknowledge*] -to [get_cells u_regs.u_sync_acknowledge.stage1*]
set_false_path -hold -from [get_cells u_regs.acknowledge*] -to [get_cells u_regs.u_sync_acknowledge.stage1*]
set ahb_held_fab [get_cells {u_regs.word_fab* u_regs.write_fab* u_regs.wdata_fab*}]
set ahb_held_core [get_cells {u_regs.rdata_hold* u_regs.error_hold*}]
# Address and data are held by the bridge until the clk_core half has answered the request toggle.
set_max_delay -ignore_clock_latency 1000 -from $ahb_held_fab -to [get_clocks clk_core]
set_false_path -hold -from $ahb_held_fab -to [get_clocks clk_core]
# Read data and response are held by the clk_core half until the bridge has seen the acknowledge toggle.
set_max_delay -ignore_clock_latency 1000 -from $ahb_held_core -to [get_clocks clk_fab]
set_false_path -hold -from $ahb_held_core -to [get_clocks clk_fab]
