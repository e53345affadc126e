source flow/settings.tcl
load_stage route 1

# fill cells of the settings, widest first
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage fill 1
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/fill.v
