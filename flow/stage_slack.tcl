# setup slack by path class at the slow corner, on one stage's database (SLACK_STAGE, default detail)
# Classes, first match wins: clock-gate enables (the ENA pin of a library clock gate), the victim line select into
# mem_req_wdata (its register or the port), other outputs, inputs, paths that start or end at a tag macro, then the
# pipeline stage of the startpoint (a register named s1_ to s6_, the port's head register as S1, the S5 line's
# flags in g_line) and, last, the unit of the startpoint.
# For each class: worst slack, endpoints short of zero and of the flow's repair margin, and its worst path.
source flow/settings.tcl
set stage detail
if {[info exists ::env(SLACK_STAGE)]} {
  set stage $::env(SLACK_STAGE)
}
set tree_built [expr {$stage ni {place scan_stitch detail}}]
load_stage $stage $tree_built
set report_dir $flow_dir/reports
file mkdir $report_dir
if {$stage in {route final}} {
  # extracted wires, given to the timer as the route stage reads them
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/stage_slack_$stage.spef
  read_spef -corner slow $report_dir/stage_slack_$stage.spef
  read_spef -corner fast $report_dir/stage_slack_$stage.spef
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set window 150

proc path_class {start end} {
  if {[regexp {^(.*)/ENA$} $end -> inst] && [string match ICG* [get_property [get_cells $inst] ref_name]]} {
    return "clock-gate enables"
  }
  if {[string match mem_req_wdata* $end] || [string match u_fill.mem_req_wdata* $end]} {
    return "victim select into mem_req_wdata"
  }
  if {[string first / $end] < 0} {
    return "outputs"
  }
  if {[string first / $start] < 0} {
    return "inputs"
  }
  if {[string match *u_tag.u_macro/* $start] || [string match *u_tag.u_macro/* $end]} {
    return "tag macro paths"
  }
  if {[string match u_port.head_* $start]} {
    return "S1"
  }
  if {[string match *.g_line*.flipped_q* $start]} {
    return "S5"
  }
  if {[regexp {(?:^|[._])s([1-6])_} $start -> number]} {
    return "S$number"
  }
  return "other [lindex [split $start .] 0]"
}

set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
set classes [dict create]
foreach path_end $path_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [path_class $start $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create worst $slack negative 0 margin 0 count 0 path $path_end]
  }
  dict with classes $class {
    incr count
    if {$slack < 0} {
      incr negative
    }
    if {$slack < $::setup_margin} {
      incr margin
    }
  }
}

set out [open $report_dir/stage_slack_$stage.tsv w]
puts $out "# $stage, setup at the slow corner, endpoints within $window ps of zero, repair margin $setup_margin ps"
puts $out "class\tworst_ps\tshort_of_zero\tshort_of_margin\twithin_window\tworst_start\tworst_end"
set details $report_dir/stage_slack_$stage.rpt
file delete $details
foreach class [lsort -dictionary [dict keys $classes]] {
  dict with classes $class {
    puts $out [join [list $class [format %.1f $worst] $negative $margin $count \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
    set file [open $details a]
    puts $file "===== $class: worst [format %.1f $worst] ps, $negative endpoints short of zero, $margin of the margin"
    close $file
    report_checks -path_delay max -scenes slow \
      -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -fields {fanout cap slew} -digits 1 >> $details
  }
}
close $out
report_worst_slack -max
report_tns -max
puts "stage slack: [llength $path_ends] endpoints within $window ps in [dict size $classes] classes"
