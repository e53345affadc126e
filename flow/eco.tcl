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
set start_nets [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# The start's timing on its own routed wires sets the targets of the change: paths through the patch end no
# worse than the start's worst setup and hold slack, so that the change loses neither.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/start.spef
read_spef -corner slow $flow_dir/start.spef
read_spef -corner fast $flow_dir/start.spef
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "eco: the start's worst slack on its extracted wires: setup %.2f ps, hold %.2f ps" $start_setup $start_hold]

# The budgets of the data ports follow the clock's mean arrival at the registers, which new flip-flops and
# rerouted nets move by a fraction of a picosecond, and a register near the mean stands for it. Paths to and from
# those ports therefore aim at their start's worst slack plus a margin that covers that step.
set eco_port_margin 2.0
proc port_paths {target} {
  set inputs [get_ports -filter "direction == input" {mem_* xbar_*}]
  set outputs [get_ports -filter "direction == output" {mem_* xbar_*}]
  set ends [concat \
    [find_timing_paths -path_delay max -from $inputs -group_path_count 500 -endpoint_path_count 1 -slack_max $target] \
    [find_timing_paths -path_delay max -to $outputs -group_path_count 500 -endpoint_path_count 1 -slack_max $target]]
  return $ends
}
proc port_worst {} {
  set worst 1e9
  foreach end [port_paths 1e6] {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set start_port [port_worst]
set port_target [expr {$start_port + $eco_port_margin}]
puts [format "eco: the start's worst slack of the data ports' paths: %.2f ps, aimed at %.2f ps" $start_port $port_target]

# setup slack at each base pin that the patch reads, before the patch
set tap_slack [dict create]
set patch_file [open $::env(ECO_PATCH)]
set patch_text [read $patch_file]
close $patch_file
foreach {- inst_name pin} [regexp -all -inline {eco_pin_net \{([^\}]*)\} ([^\s\]]+)\]} $patch_text] {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [dict exists $tap_slack "$inst_name/$pin"]} {
    continue
  }
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin eq "" || $sta_pin eq "NULL"} {
    error "eco: no timing pin for $inst_name/$pin"
  }
  dict set tap_slack "$inst_name/$pin" [get_property $sta_pin slack_max]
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

# Taps on timing-critical nets of the base are isolated: a buffer beside the net's driver takes over every
# pin of new cells on the net, so that the net carries one small input and a short stub in place of the patch's
# pins and wires, and later sizing of the patch cells adds nothing to it.
set eco_tap_slack 150
set eco_tap_buffer BUFx2_ASAP7_75t_L
set isolated {}
dict for {driver slack} $tap_slack {
  if {$slack >= $eco_tap_slack} {
    continue
  }
  lassign [split $driver /] inst_name pin
  set inst [$block findInst $inst_name]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set moved {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $start_place [$load getName]]} {
      lappend moved $iterm
    }
  }
  if {![llength $moved]} {
    continue
  }
  set index [llength $isolated]
  set buffer [odb::dbInst_create $block [$db findMaster $eco_tap_buffer] ${name_prefix}_tap_$index]
  set stub [odb::dbNet_create $block ${name_prefix}_tap_net_$index]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $stub
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $stub
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  touch $net
  touch $stub
  lappend isolated $buffer
  puts [format "eco: tap %s (start slack %.1f ps) isolated behind %s for %d pins" $driver $slack [$buffer getName] [llength $moved]]
}
puts "eco: [llength $isolated] taps isolated, [expr {[dict size $tap_slack] - [llength $isolated]}] taps with slack of $eco_tap_slack ps or more left as they are"

# New cells start beside the nets that they read: at the centre of the drivers of their inputs, which for an
# isolated tap is its buffer beside the base's driver. A cell that reads only new cells waits for them, and one
# whose inputs are all constants or ports starts at the centre of every pin that it connects to.
proc input_centre {inst strict} {
  set sum_x 0
  set sum_y 0
  set count 0
  set drivers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      if {$driver eq $inst || [[$driver getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        continue
      }
      incr drivers
      if {![$driver isPlaced]} {
        if {$strict} {
          return {}
        }
        continue
      }
      lassign [$driver getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$drivers == 0} {
    return none
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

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

# Each pass places the cells whose input drivers are all placed; a pass that places none takes the cells with
# some placed driver, and then those with any placed neighbour, so that loops among new cells resolve.
set waiting $new_insts
for {set pass 0} {$pass < 200 && [llength $waiting]} {incr pass} {
  set placed 0
  foreach mode {strict partial neighbours} {
    set later {}
    foreach inst $waiting {
      if {$mode eq "neighbours"} {
        set centre [neighbours_centre $inst]
      } else {
        set centre [input_centre $inst [expr {$mode eq "strict"}]]
        if {$centre eq "none"} {
          set centre [neighbours_centre $inst]
        }
      }
      if {$centre eq ""} {
        lappend later $inst
        continue
      }
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      incr placed
    }
    set waiting $later
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    break
  }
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
set new_insts [concat $new_insts $isolated]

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

# The scan inputs and scan-out ports that a flop's output reaches, directly or through the buffers and inverter
# pairs that repairs put on the chain, and those cells. A new flop takes over all of them. A scan input reached
# through an odd number of inverters would change the chain's polarity, and stops the stage.
proc scan_sinks {net} {
  set sinks {}
  set buffers {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry current parity
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          if {$parity} {
            error "eco: the scan input of [$inst getName] is reached through an odd number of inverters"
          }
          lappend sinks $iterm
        } elseif {[string match BUF* $master] && [$inst isDoNotTouch]} {
          # a port buffer that the base holds stays, and the new flop drives it where it feeds a scan output
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              foreach bterm [[$output getNet] getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                  if {$parity} {
                    error "eco: scan output [$bterm getName] is reached through an odd number of inverters"
                  }
                  lappend sinks $iterm
                }
              }
            }
          }
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          lappend buffers $inst
          set inverts [string match INV* $master]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$parity ^ $inverts}]]
            }
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          if {$parity} {
            error "eco: scan output [$bterm getName] is reached through an odd number of inverters"
          }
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

# Repairs change only what the change touched. Every other cell and net is held by a do-not-touch mark for the
# repair's length, and the marks that the start already had (its port buffers) stay.
set start_marks [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set start_marks inst:[$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set start_marks net:[$net getName] 1
  }
}

proc hold_all_but {allowed} {
  global block
  foreach inst [$block getInsts] {
    if {![dict exists $allowed [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    set free 0
    foreach iterm [$net getITerms] {
      if {[dict exists $allowed [[$iterm getInst] getName]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $net setDoNotTouch 1
    }
  }
}

proc release_all {} {
  global block start_marks
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $start_marks inst:[$inst getName]]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $start_marks net:[$net getName]]
  }
}

# the cells that the start does not have
proc new_cells {} {
  global block start_place
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]]} {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

# Cells on the worst path to each endpoint that misses a target. Since the target is the start's worst slack,
# every such path is one that the change made: through the patch or a net that it routed again. Clock-tree
# cells and flip-flops stay out.
proc failing_path_cells {cells path_delay target {ends ""}} {
  if {$ends eq ""} {
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
  }
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "" || $inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {$name eq ""} {
        continue
      }
      set cell [get_property $inst ref_name]
      if {[string match {ICG*} $cell] || [string match {clkbuf*} $name] || [string match {clkload*} $name]
          || [string match {*DFF*} $cell] || [string match {SDF*} $cell] || [string match {fakeram*} $cell]} {
        continue
      }
      dict set cells $name 1
    }
  }
  return [list $cells [llength $ends]]
}

# New nets get the library's slew, capacitance and fan-out limits on estimated wires before the first route.
proc repair_patch_design {} {
  hold_all_but [new_cells]
  estimate_parasitics -placement
  repair_design
  release_all
  hold_base LOCKED
  detailed_placement
  hold_base PLACED
}

# On the routed layout with extracted wires, the paths that miss the start's worst slack are repaired: setup
# by sizing and buffering their cells, hold by buffers. Only cells that changed size move to legal places.
proc repair_touched {setup_target hold_target port_target} {
  global block start_place eco_failing_options
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  lassign [failing_path_cells [new_cells] max $setup_target] allowed setup_ends
  hold_all_but $allowed
  puts "eco: setup repair of $setup_ends endpoints under [format %.1f $setup_target] ps, [dict size $allowed] cells free"
  repair_timing -setup -setup_margin $setup_target {*}$eco_failing_options
  release_all
  set ends [port_paths $port_target]
  if {[llength $ends]} {
    lassign [failing_path_cells [new_cells] max $port_target $ends] allowed port_ends
    hold_all_but $allowed
    puts "eco: setup repair of $port_ends data-port paths under [format %.1f $port_target] ps, [dict size $allowed] cells free"
    repair_timing -setup -setup_margin $port_target {*}$eco_failing_options
    release_all
  }
  lassign [failing_path_cells [new_cells] min $hold_target] allowed hold_ends
  # hold is mended by buffers on the failing paths' nets alone: a slower threshold on a cell of the base slows
  # its other paths too
  hold_all_but $allowed
  foreach name [dict keys $allowed] {
    if {[dict exists $start_place $name]} {
      [$block findInst $name] setDoNotTouch 1
    }
  }
  puts "eco: hold repair of $hold_ends endpoints under [format %.1f $hold_target] ps"
  repair_timing -hold -hold_margin $hold_target
  release_all
  # An endpoint that the repair leaves under the target (RSZ-0064) gets one buffer of its own before its pin,
  # where its setup slack has room for it.
  global eco_hold_buffer name_prefix hold_buffers
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_target]
  foreach end $ends {
    set pin [lindex [[$end path] pins] 0]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $setup_target + 50} {
      puts "eco: hold of [get_full_name $pin] left at [format %.2f [expr {[$end slack] * 1e12}]] ps, setup slack [format %.1f $setup_slack] ps"
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [get_full_name [$pin instance]]]
    }
    lassign [$inst getLocation] x y
    set index [llength $hold_buffers]
    set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name ${name_prefix}_hold_$index -net_name ${name_prefix}_hold_net_$index]
    lappend hold_buffers $buffer
    puts "eco: hold of [get_full_name $pin] at [format %.2f [expr {[$end slack] * 1e12}]] ps gets a buffer of its own"
  }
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

# the cell of a hold buffer that an endpoint gets of its own
set eco_hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers {}
# the tool layer may narrow the repairs on the routed layout to the cells of failing paths
set eco_failing_options {}
if {[info exists ::env(ECO_REPAIR_SETTINGS)]} {
  source $::env(ECO_REPAIR_SETTINGS)
}
repair_patch_design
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

# paths that the change made worse than the start's worst, repaired on the routed layout with its extracted
# wires, a round at a time
# The constraints are read again after each route, so that the data ports' budgets follow the changed tree.
proc read_timing_again {} {
  read_constraints
  set_propagated_clock [all_clocks]
}
read_timing_again
for {set round 2} {$round <= 4} {incr round} {
  set setup_now [sta::worst_slack -max]
  set hold_now [sta::worst_slack -min]
  set port_now [port_worst]
  puts [format "eco: round %d starts at setup %.2f ps, hold %.2f ps, data ports %.2f ps (start %.2f, %.2f, %.2f)" \
    $round $setup_now $hold_now $port_now $start_setup $start_hold $start_port]
  if {$setup_now >= $start_setup && $hold_now >= $start_hold && $port_now >= $port_target} {
    break
  }
  global_route -start_incremental
  repair_touched $start_setup $start_hold $port_target
  lassign [route_changes $round] moved resized rerouted
  report_routed $round
  read_timing_again
  # a round that changed nothing ends the repairs: the paths left hold only cells that stay
  if {$rerouted == 0} {
    puts "eco: round $round changed nothing, so the repairs end"
    break
  }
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
puts $report "taps isolated: [llength $isolated]"
puts $report "worst setup slack: [format %.2f [sta::worst_slack -max]] ps (start [format %.2f $start_setup] ps)"
puts $report "worst hold slack: [format %.2f [sta::worst_slack -min]] ps (start [format %.2f $start_hold] ps)"
puts $report "worst setup slack of the data ports' paths: [format %.2f [port_worst]] ps (start [format %.2f $start_port] ps)"
close $report
