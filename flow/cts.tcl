source flow/settings.tcl
load_stage detail
set report_dir $flow_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock gates copied per leaf group
# A gate that drives many registers sits high in its tree and gets its clock early, which its enable path pays
# for. Each gate with more than gate_group_size registers is copied, so that each copy drives one group of nearby
# registers, and stands at the middle of its group. Copies share the clock, enable and scan enable of the gate.
proc split_sinks {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc copy_clock_gates {limit} {
  set block [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list $iterm $x $y]
    }
    set groups [split_sinks $points $limit]
    if {[llength $groups] < 2} {
      continue
    }
    set inputs {}
    foreach pin {CLK ENA SE} {
      dict set inputs $pin [[$inst findITerm $pin] getNet]
    }
    set number 0
    foreach group $groups {
      set xs [lmap point $group { lindex $point 1 }]
      set ys [lmap point $group { lindex $point 2 }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$number == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf$number"]
        dict for {pin input} $inputs {
          [$gate findITerm $pin] connect $input
        }
        set leaf_net [odb::dbNet_create $block "[$net getName]_leaf$number"]
        [$gate findITerm GCLK] connect $leaf_net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $leaf_net
        }
        if {[$inst isDoNotTouch]} {
          $gate setDoNotTouch 1
        }
        incr copies
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr number
    }
    puts "clock gate [$inst getName]: [llength $points] registers in [llength $groups] groups"
  }
  puts "clock gates: $copies copies"
  return $copies
}

if {[copy_clock_gates $gate_group_size] > 0} {
  detailed_placement
}

# clock tree
run_steps before_cts
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
run_steps before_cts_repair
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
run_steps after_cts_repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage cts 1

# tree and timing after the tree
set report $report_dir/cts_timing.rpt
report_design_area > $report
report_clock_skew >> $report
report_clock_latency >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_vt_mix $report

set report $report_dir/cts_plan_paths.rpt
file delete $report
report_plan_path "S1 hazard check" $s1_path_from $s1_path_to $report
report_plan_path "S2 tag path" $s2_path_from $s2_path_to $report
