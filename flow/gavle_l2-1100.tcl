# layout settings of the 1.1 GHz speed grade (level gavle_l2-1100), read after the base's (flow/settings.tcl)
# The grade keeps the base's outline, pins, power grid and starting utilization. What it changes, and the report
# of the grade's first placed run that shows why (runs/grade-1100-first-place.rst), stands below.

# memory-port output stage at its pins
# In the first placed run the registers of mem_req_wdata, mem_req_line and mem_req_victim_line lay across the
# whole middle band (x from 71 to 215 um), and the victim line select reached them through a chain of eleven
# inverters and buffers (about 250 ps). A region over the east side zone (first attempt) held them at the edge but
# not at their own pins: the global placement left them at the region's ends, up to 300 um from their pins, and the
# outputs missed their budget by 49 ps. Each register that drives a port of its own name now stands beside its
# pin, held there while the global placement pulls its logic to it, and is free again for legalization and repair.
set pin_stage_pattern {u_fill.mem_req_*}
set pin_stage_gap 2.0

# threshold of registers and clock gates
# Scan flops and clock gates are kept from the repairs (the dont-use list), so these keep the threshold that the
# scan swap gave them, and the first placed run started its worst paths at 100 to 118 ps of clock to output in
# RVT. Registers and clock gates on paths within register_vt_window ps of zero take SLVT, while the design's
# SLVT share stays under slvt_share_cap (the specification allows 35%).
set register_vt_window 60
set slvt_share_cap 0.30

proc place_at_pins {pattern gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set placed {}
  set next_x [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # instance names may escape the brackets of a bus bit
    if {![string match $pattern $name] || ![regexp {^u_fill\.([a-z_]+)(?:\\?\[([0-9]+)\\?\])?} $name -> port bit]} {
      continue
    }
    if {$bit ne ""} {
      set port "$port\[$bit\]"
    }
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
      continue
    }
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_x < [$core xMax]} {
      error "pin $port is not on the east edge"
    }
    set row [expr {int(($pin_y - [$core yMin]) / $row_height)}]
    set width [[$inst getMaster] getWidth]
    if {![dict exists $next_x $row]} {
      dict set next_x $row [expr {[$core xMax] - round($gap * $dbu)}]
    }
    set x [expr {[dict get $next_x $row] - $width}]
    dict set next_x $row $x
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
  if {[llength $placed] == 0} {
    error "no register of $pattern drives a port of its own name"
  }
  puts "pin stage: [llength $placed] registers ($pattern) held beside their pins"
  return $placed
}

proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr all
      if {$vt eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {double($slvt) / $all}]
}

proc swap_register_vt {window cap} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
  set seen [dict create]
  set swapped 0
  set share [slvt_share]
  foreach path_end $path_ends {
    foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      set name [get_full_name $point]
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      if {[dict exists $seen $inst_name]} {
        continue
      }
      dict set seen $inst_name 1
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      if {![regexp {^((?:SDF[HL]|ICG)x[0-9]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} {
        continue
      }
      if {$share >= $cap} {
        puts "register threshold: SLVT share [format %.1f%% [expr {100 * $share}]] reached, swap stopped"
        return $swapped
      }
      set master [$db findMaster ${base}_ASAP7_75t_SL]
      if {$master eq "NULL"} {
        error "no SLVT master for $base"
      }
      $inst swapMaster $master
      incr swapped
      set share [expr {$share + 1.0 / [llength [$block getInsts]]}]
    }
  }
  puts "register threshold: $swapped registers and clock gates to SLVT on [llength $path_ends] endpoints within\
    $window ps, SLVT share [format %.1f%% [expr {100 * [slvt_share]}]]"
  return $swapped
}

# threshold of the logic on the worst paths
# After the tree and after global routing the worst paths of the second attempt still held RVT and LVT cells (the
# tag code's XOR gates on the S3 tag write, nine LVT and one RVT of 26 cells at global route), while the design
# used 15% SLVT of the 35% allowed. Every cell on a path within path_vt_window ps of zero takes SLVT, and the
# setup and hold repairs run again.
set path_vt_window 25

proc swap_path_vt {window cap} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
  set seen [dict create]
  set swapped 0
  set share [slvt_share]
  set step [expr {1.0 / [llength [$block getInsts]]}]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      if {[dict exists $seen $inst_name]} {
        continue
      }
      dict set seen $inst_name 1
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} {
        continue
      }
      set master [$db findMaster ${base}_ASAP7_75t_SL]
      if {$master eq "NULL"} {
        continue
      }
      if {$share >= $cap} {
        puts "path threshold: SLVT share [format %.1f%% [expr {100 * $share}]] reached, swap stopped"
        return $swapped
      }
      $inst swapMaster $master
      incr swapped
      set share [expr {$share + $step}]
    }
  }
  puts "path threshold: $swapped cells to SLVT on [llength $path_ends] endpoints within $window ps,\
    SLVT share [format %.1f%% [expr {100 * [slvt_share]}]]"
  return $swapped
}

proc repair_after_vt {} {
  global path_vt_window slvt_share_cap setup_margin hold_margin
  if {[swap_path_vt $path_vt_window $slvt_share_cap] > 0} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
  }
}

proc step_before_place {} {
  global pin_stage_pattern pin_stage_gap pin_stage_cells
  set pin_stage_cells [place_at_pins $pin_stage_pattern $pin_stage_gap]
}

proc step_after_place {} {
  global pin_stage_cells
  foreach inst $pin_stage_cells {
    $inst setPlacementStatus PLACED
  }
}

proc step_before_detail_repair {} {
  global register_vt_window slvt_share_cap
  swap_register_vt $register_vt_window $slvt_share_cap
}

# a second pass after the repair, which has moved the worst path of some endpoints to other startpoints, and a
# repair after it
proc step_after_detail_repair {} {
  global register_vt_window slvt_share_cap setup_margin
  if {[swap_register_vt $register_vt_window $slvt_share_cap] > 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
}

proc step_before_cts_repair {} {
  global register_vt_window slvt_share_cap
  swap_register_vt $register_vt_window $slvt_share_cap
}

proc step_after_cts_repair {} {
  repair_after_vt
}

proc step_after_global_route_repair {} {
  repair_after_vt
}
