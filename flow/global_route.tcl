source flow/settings.tcl
load_stage cts 1
set report_dir $flow_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route and repair on its wires
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
run_steps after_global_route_repair
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
save_stage global_route 1

set report $report_dir/global_route_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_vt_mix $report

set report $report_dir/global_route_plan_paths.rpt
file delete $report
report_plan_path "S1 hazard check" $s1_path_from $s1_path_to $report
report_plan_path "S2 tag path" $s2_path_from $s2_path_to $report
