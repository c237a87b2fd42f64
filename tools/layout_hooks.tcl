# Router hooks of the nrx flow

# repair setup and hold on extracted wires, routing each round's edits
proc repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -repair_args {-skip_pin_swap}
}

# repair on extracted wires to a hold margin, without slew and capacitance repair
proc repair_routed_hold {rules hold_margin} {
  repair_routed_timing -rounds 2 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -skip_design
}

# Extract and hand the wires to the timer at once. The router's timer sees an extraction only through
# write_spef and read_spef otherwise.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# count opens, dead ends, rings and joints, and write the router's markers
proc check_routed {drc_report} {
  set faults [check_wiring]
  detailed_route -check_only -output_drc $drc_report
  return $faults
}
