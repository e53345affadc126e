source flow/settings.tcl
# the final stage by default, with its extracted parasitics; a placed stage (CLOSURE_STAGE) with estimated ones
set stage final
if {[info exists ::env(CLOSURE_STAGE)] && $::env(CLOSURE_STAGE) ne ""} {
  set stage $::env(CLOSURE_STAGE)
}
if {$stage eq "final"} {
  set report_dir $flow_dir/reports/closure
  load_stage final 1
  read_spef $flow_dir/views/$design.spef
} else {
  set report_dir $flow_dir/reports/closure_$stage
  load_stage $stage [expr {$stage ni {place scan_stitch detail}}]
  estimate_parasitics -placement
}
file mkdir $report_dir
set block [ord::get_db_block]

# worst setup paths at the slow corner, one per endpoint
set path_count 100
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
set out [open $report_dir/worst_paths.tsv w]
puts $out "rank\tslack_ps\tstartpoint\tendpoint\tcells"
set rank 0
foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
  incr rank
  set cells {}
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set slash [string last "/" $pin_name]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    if {[lindex $cells end] ne $inst_name} {
      lappend cells $inst_name
    }
  }
  puts $out [join [list $rank [format %.1f [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [join $cells " "]] "\t"]
}
close $out
if {$rank < $path_count} {
  error "only $rank setup paths found, $path_count wanted"
}

# The routed wires would count as blockages, so the global route of the final placement runs without them.
# Nothing is saved: the database on disk keeps its wires.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set grid_layers {M2 M3 M4 M5 M6 M7}
set tech [ord::get_db_tech]

proc gcell_usage {} {
  global grid_layers tech
  set grid [[ord::get_db_block] getGCellGrid]
  set usage {}
  foreach name $grid_layers {
    set layer [$tech findLayer $name]
    for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
      for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
        lappend usage [expr {int([$grid getUsage $layer $x $y])}]
      }
    }
  }
  return $usage
}

tee -file $report_dir/global_route.log [list global_route -verbose -congestion_report_file $report_dir/overflow.rpt]
set used [gcell_usage]

# A second route that leaves every net out gives the tracks that blockages and the layer adjustment take.
# It runs last, because a route before the first would change its result.
global_route -skip_large_fanout_nets 0 -allow_congestion
set blocked [gcell_usage]

# capacity, blocked and used tracks of every gcell and routing layer
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set out [open $report_dir/gcells.tsv w]
puts $out "# dbu [$block getDbUnitsPerMicron]"
puts $out "# x $xs"
puts $out "# y $ys"
puts $out "# die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $out "x\ty\t[join $grid_layers \t]"
set cells [expr {[llength $xs] * [llength $ys]}]
for {set x 0} {$x < [llength $xs]} {incr x} {
  for {set y 0} {$y < [llength $ys]} {incr y} {
    set row [list $x $y]
    set index [expr {$x * [llength $ys] + $y}]
    foreach name $grid_layers {
      set capacity [expr {int([$grid getCapacity [$tech findLayer $name] $x $y])}]
      lappend row "$capacity/[lindex $blocked $index]/[lindex $used $index]"
      incr index $cells
    }
    puts $out [join $row "\t"]
  }
}
close $out
