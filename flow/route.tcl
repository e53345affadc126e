source flow/settings.tcl
load_stage global_route 1
set report_dir $flow_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# guides for the router
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# repair on extracted wires of the routed layout, with new routes for what it changes
# The router's own command for it stands in the tools' hook; without the hook the stage keeps the first route.
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
  source $::env(ROUTE_REPAIR_HOOK)
}
save_stage route 1

set report $report_dir/route_summary.rpt
report_design_area > $report
report_wire_length -summary >> $report

# routed timing from extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef -corner slow $flow_dir/route.spef
read_spef -corner fast $flow_dir/route.spef
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set report $report_dir/route_plan_paths.rpt
file delete $report
report_plan_path "S1 hazard check" $s1_path_from $s1_path_to $report
report_plan_path "S2 tag path" $s2_path_from $s2_path_to $report
