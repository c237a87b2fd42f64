# Flow settings of nrx

# floorplan
set utilization 0.46
set aspect 1.4
# die width and height in um, fixed at RTL freeze (commit aa8403b)
set frozen_outline {212.760 298.080}
set core_margin 1.08
set macro_area 10200.0
set macro_halo 1.0
set pin_channel 10.0
set east_keepout 6.0

# crossing bus and its flop bands
set txrd_column 0.55
set txrd_pair_pitch 0.128
set txrd_band 12.0
set txrd_margin 3.0

# register bridge region beside the AHB pins
set bridge_width 12.0
set bridge_margin 5.0

# clock root at the west entry
set clock_root_cell BUFx12f_ASAP7_75t_R
set clock_root_reach 10.0

# rows, taps and layers
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layers_horizontal M4
set pin_layers_vertical M5

# scan
set scan_max_length 300
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# placement
set place_density 0.60
set port_buffer_cell BUFx2_ASAP7_75t_R
set thread_count 4

# clock tree
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_branch_cell BUFx12f_ASAP7_75t_SL
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_macro_cell BUFx4f_ASAP7_75t_SL
set clock_macro_window 12.0
set clock_max_slew 60
set clock_max_skew 40
set clock_insertion_limit 350
set clock_skew_limit 80
set clock_balance_step 12
set clock_ndr_width 2
set clock_ndr_spacing 2

# timing repair behind the tree
set setup_margin 10
set hold_margin 15

# global routing
set route_adjustment 0.3
set route_iterations 60

# detailed routing and fill
set filler_cells {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {R L SL} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
