source flow/settings.tcl
load_stage scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
run_steps before_place
global_placement -timing_driven -routability_driven -density $place_density
run_steps after_place

save_stage place 1
write_verilog -remove_cells {TAPCELL*} $flow_dir/place.v
