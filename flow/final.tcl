source flow/settings.tcl
load_stage fill 1

# final database, layout and netlist
save_stage final 1
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v

# abstract for the chip
set view_dir $flow_dir/views
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# parasitics of the routed wires
# the kit has one set of extraction rules, so one file serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/$design.spef
