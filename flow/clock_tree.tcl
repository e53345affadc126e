source flow/settings.tcl
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

# one corner in each session
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
define_corners [string tolower $corner]
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $flow_dir/final.odb

# the routed tree with extracted wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $flow_dir/views/$design.spef

# latencies without the derates, which would count the variation allowance as skew
unset_timing_derate
report_clock_latency > $report
