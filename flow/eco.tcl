source flow/settings.tcl
set base_dir $::env(ECO_BASE_DIR)
set patch $::env(ECO_PATCH)
# names of new cells and nets start with the stage's own prefix, so that a later stage adds no name twice
set name_prefix $::env(ECO_PREFIX)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_libraries
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# start state
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set touched_nets [dict create]
set all_touched [dict create]
set new_insts {}
set new_registers {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && $net ne ""} {
    dict set touched_nets [$net getName] 1
  }
}

# patch primitives, called by the generated patch
proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# logic reads an input port behind the buffer that the base holds at every such port
# The port's buffer may sit behind a hold buffer of the route stage, and the database that an earlier ECO stage
# wrote keeps no do-not-touch mark, so the path is followed by name and through lone buffers.
proc eco_port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port net $name"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    set port_buffer NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set inst [$iterm getInst]
      if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        set port_buffer $inst
      }
    }
    if {$port_buffer eq "NULL" && [llength $loads] == 1
        && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set port_buffer [[lindex $loads 0] getInst]
    }
    if {$port_buffer eq "NULL"} {
      break
    }
    set next NULL
    foreach output [$port_buffer getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
    if {[string match input* [$port_buffer getName]]} {
      break
    }
  }
  return $net
}

# a tie cell for each constant that a signal becomes
set constant_nets [dict create]
proc eco_constant {value} {
  global block db constant_nets new_insts name_prefix
  set index [dict size $constant_nets]
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name_prefix}_tie_$index]
  set out [odb::dbNet_create $block ${name_prefix}_tie_net_$index]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $out
  lappend new_insts $inst
  dict set constant_nets $index $out
  return $out
}

proc eco_pin_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

proc eco_new_register_net {inst_name pin} {
  global block name_prefix
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name_prefix}_q_[string map {[ _ ] _ . _ $ _} $inst_name]"]
    $iterm connect $net
  }
  return $net
}

set inverted_nets [dict create]
proc eco_inverted {net} {
  global block db inverted_nets new_insts name_prefix
  set name [$net getName]
  if {[dict exists $inverted_nets $name]} {
    return [dict get $inverted_nets $name]
  }
  set index [dict size $inverted_nets]
  set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${name_prefix}_inverter_$index]
  set out [odb::dbNet_create $block ${name_prefix}_inverted_net_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lappend new_insts $inst
  touch $net
  dict set inverted_nets $name $out
  return $out
}

proc eco_add_cell {name master} {
  global block db new_insts
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the layout has an instance $name already"
  }
  lappend new_insts [odb::dbInst_create $block $master_object $name]
}

proc eco_add_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_connect {net inst_name pin} {
  global block
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  $iterm connect $net
  touch $net
}

proc eco_reconnect {inst_name pin net} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name to reconnect"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
    touch $net
  }
}

# new flops are scan flops of the same drive and threshold, clocked later from the tree of their source
proc eco_add_register {name master clock_inst clock_pin} {
  global block db new_insts new_registers scan_flop_map
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> kind vt] || ![dict exists $scan_flop_map $kind]} {
    error "eco: no scan twin for $master"
  }
  set scan_master [$db findMaster "[dict get $scan_flop_map $kind]_ASAP7_75t_$vt"]
  # brackets are kept escaped, as the database holds the names of the base's flops
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  if {$clock_inst eq ""} {
    set root [[$block findBTerm $clock_pin] getNet]
  } else {
    set root [[[$block findInst $clock_inst] findITerm $clock_pin] getNet]
  }
  lappend new_registers [list $inst $root]
}

# a removed flop leaves its chain: the next flop takes its scan input
proc eco_remove_register {name} {
  global block removed_registers
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name to remove"
  }
  set scan_in [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  if {$out ne "NULL"} {
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
    foreach bterm [$out getBTerms] {
      error "eco: register $name drives port [$bterm getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_registers $name
  odb::dbInst_destroy $inst
}
set removed_registers {}

# the placed routing is kept, and only the nets that the patch touches are routed again
remove_fillers
global_route -start_incremental

source $patch
puts "eco: [llength $new_insts] cells and [llength $new_registers] registers added, [llength $removed_registers] registers removed"

# dead logic
# Gates whose outputs nothing reads any more go, until none is left. Cells without outputs (taps) and the
# port buffers, which the base holds, stay.
set swept 0
set new_by_name [dict create]
foreach inst $new_insts {
  dict set new_by_name [$inst getName] $inst
}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [string match ICG* [$master getName]]
        || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set read 1
      }
    }
    if {$outputs && !$read} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    dict unset new_by_name [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: $swept dead gates removed"
set new_insts [dict values $new_by_name]

# new cells start at the centre of what they connect to
proc neighbours_centre {inst {fanout_limit 64}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set waiting $new_insts
for {set pass 0} {$pass < 50 && [llength $waiting]} {incr pass} {
  set later {}
  foreach inst $waiting {
    set centre [neighbours_centre $inst]
    if {$centre eq ""} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
# a cell whose neighbours all sit on nets of high fan-out starts at the centre of those
foreach inst $waiting {
  set centre [neighbours_centre $inst 1000000]
  if {$centre eq ""} {
    error "eco: new cell [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
}

# clock and scan of new flops
# Each joins the nearest leaf of its source's tree, and the scan chain behind the nearest flop of that tree.
proc tree_leaves {root} {
  set leaves {}
  set frontier [list $root]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set has_sink 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
          set has_sink 1
        } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {$has_sink} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# The scan inputs and scan-out ports that a flop's output reaches, directly or through the buffers that
# repairs put on the chain, and those buffers. A new flop takes over all of them.
proc scan_sinks {net} {
  set sinks {}
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend sinks $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
          # a port buffer that the base holds stays, and the new flop drives it where it feeds a scan output
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              foreach bterm [[$output getNet] getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                  lappend sinks $iterm
                }
              }
            }
          }
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend sinks $bterm
        }
      }
    }
    set frontier $next
  }
  return [list $sinks $buffers]
}

# buffers left without loads go, the last of a chain first
proc remove_unloaded {buffers} {
  foreach inst [lreverse $buffers] {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set loaded 1
        }
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      touch $net
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

set chain_inserts {}
foreach entry $new_registers {
  lassign $entry inst root
  set best_net NULL
  set best_flop NULL
  set best_distance 1e18
  foreach leaf [tree_leaves $root] {
    foreach iterm [$leaf getITerms] {
      set flop [$iterm getInst]
      # only flops of the start layout, whose places in the chain table are known
      if {![$iterm isInputSignal] || ![dict exists $start_place [$flop getName]]
          || ![string match SDFH* [[$flop getMaster] getName]]} {
        continue
      }
      set d [distance $flop $inst]
      if {$d < $best_distance} {
        set best_distance $d
        set best_net $leaf
        set best_flop $flop
      }
    }
  }
  if {$best_flop eq "NULL"} {
    error "eco: no scan flop on the tree of [$root getName] for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best_net
  touch $best_net
  [$inst findITerm SE] connect [[$best_flop findITerm SE] getNet]
  touch [[$best_flop findITerm SE] getNet]
  set link [[$best_flop findITerm QN] getNet]
  set out [eco_new_register_net [$inst getName] QN]
  lassign [scan_sinks $link] sinks buffers
  foreach sink $sinks {
    touch [$sink getNet]
    $sink disconnect
    $sink connect $out
  }
  [$inst findITerm SI] connect $link
  touch $link
  touch $out
  remove_unloaded $buffers
  lappend chain_inserts [list [$best_flop getName] [$inst getName]]
}

# every cell of the base is held where it is, and the new cells are placed among them
proc hold_base {status} {
  global block start_place
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]] && [$inst getPlacementStatus] ni {FIRM COVER}} {
      $inst setPlacementStatus $status
    }
  }
}
# new cells are spread no denser than this among the held cells of the base
set eco_place_density 0.75
hold_base LOCKED
global_placement -incremental -skip_io -timing_driven -density $eco_place_density
detailed_placement

# Repairs size and buffer the patch alone. Cells of the base keep their masters and places, and their nets
# may get buffers.
proc repair_patch {setup_margin hold_margin} {
  global block start_place
  set base_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} {
      lappend base_insts $inst
    }
  }
  hold_base LOCKED
  set_dont_touch $base_insts
  repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin
  unset_dont_touch $base_insts
  detailed_placement
  hold_base PLACED
}

# On the routed layout the paths that still fail run mostly through the base, which the patch loads. Cells on
# them may be sized, and only cells that changed size move to legal places.
proc repair_failing {setup_margin hold_margin} {
  global block start_place eco_failing_options
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  hold_base PLACED
  repair_timing -setup -setup_margin $setup_margin {*}$eco_failing_options
  # hold is mended by buffers alone: a slower threshold on a cell of the base slows its other paths too
  set base_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} {
      lappend base_insts $inst
    }
  }
  set_dont_touch $base_insts
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_touch $base_insts
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  hold_base PLACED
}

# timing repair of the patch
# Placed, the patch is repaired with margins for the wires to come. Routed, hold is mended only where it
# fails by more than a little, so that hold buffers do not load the base's setup paths.
set eco_setup_margin 25
set eco_hold_margin 2
# the tool layer may narrow the repairs on the routed layout to the cells of failing paths
set eco_failing_options {}
if {[info exists ::env(ECO_REPAIR_SETTINGS)]} {
  source $::env(ECO_REPAIR_SETTINGS)
}
estimate_parasitics -placement
report_worst_slack -max > $report_dir/eco_placed_timing.rpt
report_worst_slack -min >> $report_dir/eco_placed_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report_dir/eco_placed_timing.rpt
repair_patch $eco_setup_margin $hold_margin
repair_failing $eco_setup_margin $hold_margin
check_placement -verbose

# Nets of cells that are new, resized or moved since the last route lose their wires, and the router takes
# them again. Each round takes up exactly the nets that it touched, since the incremental global route guides
# only the nets changed within its own round.
proc placement_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc route_changes {round} {
  global block start_place round_start touched_nets all_touched report_dir
  set moved 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name]} {
      lassign [dict get $start_place $name] master x y
      lassign [$inst getLocation] now_x now_y
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      }
      if {$x != $now_x || $y != $now_y} {
        incr moved
      }
    }
    if {![dict exists $round_start $name] || [dict get $round_start $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set all_touched $name 1
    incr rerouted
  }
  puts "eco: round $round, $moved base cells moved and $resized resized in all, $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_route_drc_$round.rpt -verbose 1
  set touched_nets [dict create]
  set round_start [placement_state]
  return [list $moved $resized $rerouted]
}

# every signal net with more than one pin has wires
proc check_wires {} {
  global block
  set bare {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "eco: [llength $bare] nets have no wires, first [lrange $bare 0 9]"
  }
}

proc report_routed {round} {
  global platform flow_dir report_dir
  set report $report_dir/eco_route_timing_$round.rpt
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/route.spef
  read_spef -corner slow $flow_dir/route.spef
  read_spef -corner fast $flow_dir/route.spef
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns -max >> $report
  report_tns -min >> $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

set round_start $start_place
lassign [route_changes 1] moved resized rerouted
report_routed 1

# last misses, repaired on the routed layout with its extracted wires
for {set round 2} {$round <= 3} {incr round} {
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    break
  }
  global_route -start_incremental
  repair_failing 0 $eco_hold_margin
  lassign [route_changes $round] moved resized rerouted
  report_routed $round
}

check_wires

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage fill 1

# the chain table with the new flops behind their neighbours
set table [open $base_dir/scan_chains.tsv]
set rows [split [string trimright [read $table] "\n"] "\n"]
close $table
set after [dict create]
foreach insert $chain_inserts {
  lassign $insert previous name
  dict lappend after [string map {\\ {}} $previous] $name
}
set removed [dict create]
foreach name $removed_registers {
  dict set removed [string map {\\ {}} $name] 1
}
set chains [dict create]
set header [lindex $rows 0]
foreach row [lrange $rows 1 end] {
  lassign [split $row "\t"] chain clock position flop
  set plain [string map {\\ {}} $flop]
  if {[dict exists $removed $plain]} {
    continue
  }
  dict lappend chains $chain [list $clock $flop]
  # a flop inserted later behind the same neighbour sits nearer to it
  if {[dict exists $after $plain]} {
    foreach name [lreverse [dict get $after $plain]] {
      dict lappend chains $chain [list $clock $name]
    }
  }
}
set table [open $flow_dir/scan_chains.tsv w]
puts $table $header
dict for {chain flops} $chains {
  set position 0
  foreach entry $flops {
    puts $table "$chain\t[lindex $entry 0]\t$position\t[lindex $entry 1]"
    incr position
  }
}
close $table

# what changed
set report [open $report_dir/eco_changes.rpt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr added
  }
}
puts $report "cells added: $added"
puts $report "base cells moved: $moved"
puts $report "base cells resized: $resized"
puts $report "dead gates removed: $swept"
puts $report "registers added: [llength $new_registers]"
puts $report "registers removed: [llength $removed_registers]"
puts $report "nets routed again: [dict size $all_touched]"
puts $report "worst setup slack: [format %.2f [sta::worst_slack -max]] ps"
puts $report "worst hold slack: [format %.2f [sta::worst_slack -min]] ps"
close $report
