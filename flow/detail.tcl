source flow/settings.tcl
load_stage scan_stitch
set report_dir $flow_dir/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers

# ports, drive and fan-out
# the scan enable reaches every scan flop, so repair_design builds its buffer tree here.
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Later repairs rebuild cones of logic and could take a port's buffer into them, which leaves the port on logic.
set_dont_touch [get_cells {input* output*}]
repair_design
run_steps before_detail_repair
repair_timing -setup -setup_margin $setup_margin
run_steps after_detail_repair

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage detail 1
write_verilog -remove_cells {TAPCELL*} $flow_dir/detail.v

# placed timing at the slow corner
set report $report_dir/detail_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_vt_mix $report
report_worst_slack -min >> $report

# paths named by the plan
set report $report_dir/detail_plan_paths.rpt
file delete $report
report_plan_path "S1 hazard check" $s1_path_from $s1_path_to $report
report_plan_path "S2 tag path" $s2_path_from $s2_path_to $report

# congestion from a trial global route, which is not saved
global_route -allow_congestion -congestion_report_file $report_dir/detail_congestion.rpt -verbose
