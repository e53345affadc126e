# Repair of the routed layout on extracted wires: setup, hold and limits, each round routed and extracted again,
# and a round that makes timing worse is taken back. Sourced by flow/route.tcl after the detailed route.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
