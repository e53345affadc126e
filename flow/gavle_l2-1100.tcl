# layout settings of the 1.1 GHz speed grade (level gavle_l2-1100), read after the base's (flow/settings.tcl)
# The grade keeps the base's outline, pins, power grid and starting utilization. What it changes, and the report
# of the grade's first placed run that shows why (runs/grade-1100-first-place.rst), stands below.

# memory-port output stage against the east edge
# In the first placed run the registers of mem_req_wdata, mem_req_line and mem_req_victim_line lay across the
# whole middle band (x from 71 to 215 um), and the victim line select reached them through a chain of eleven
# inverters and buffers (about 250 ps). They go to the east side zone, beside the memory port's pins.
set east_stage_pattern {u_fill.mem_req_*}
set east_stage_box {193.9 1.08 217.404 347.22}

# threshold of registers and clock gates
# Scan flops and clock gates are kept from the repairs (the dont-use list), so these keep the threshold that the
# scan swap gave them, and the first placed run started its worst paths at 100 to 118 ps of clock to output in
# RVT. Registers and clock gates on paths within register_vt_window ps of zero take SLVT, while the design's
# SLVT share stays under slvt_share_cap (the specification allows 35%).
set register_vt_window 60
set slvt_share_cap 0.30

proc place_group_in_box {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "region $name: no instance matches $pattern"
  }
  puts "region $name: $count instances ($pattern) in $box um"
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

proc step_before_place {} {
  global east_stage_pattern east_stage_box
  place_group_in_box east_stage $east_stage_pattern $east_stage_box
}

proc step_before_detail_repair {} {
  global register_vt_window slvt_share_cap
  swap_register_vt $register_vt_window $slvt_share_cap
}

proc step_before_cts_repair {} {
  global register_vt_window slvt_share_cap
  swap_register_vt $register_vt_window $slvt_share_cap
}
