set design gavle_l2
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set netlist build/synth/gavle_l2.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
set func_sdc constraints/func.sdc
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  set func_sdc $::env(FLOW_SDC)
}

# libraries
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* DHL* DLL* FAx1_ASAP7_75t_*}

proc corner_libs {corner} {
  global lib_dir vt_tags macro_masters
  set libs {}
  foreach vt $vt_tags {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

proc read_libraries {} {
  global tech_lef platform vt_tags macro_masters dont_use_cells
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  define_corners slow fast
  foreach lib [corner_libs SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_libs FF] {
    read_liberty -corner fast $lib
  }
  set_dont_use $dont_use_cells
}

proc read_constraints {} {
  global func_sdc
  # scan enable and test mode stay free here, so that shift paths are timed and repaired too
  set ::flow_test_free 1
  read_sdc $func_sdc
}

proc load_stage {previous {tree_built 0}} {
  global flow_dir platform clock_wire_layer
  read_libraries
  read_db $flow_dir/$previous.odb
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  # clock wires are estimated on the layer of the tree instead of the platform's slower mean
  set_wire_rc -clock -layer $clock_wire_layer
}

proc save_stage {name {with_def 0}} {
  global flow_dir
  write_db $flow_dir/$name.odb
  if {$with_def} {
    write_def $flow_dir/$name.def
  }
}

proc report_vt_mix {file} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set out [open $file a]
  dict for {vt count} $counts {
    puts $out [format "cells %-2s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $out
}

proc report_plan_path {title from to file} {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  set out [open $file a]
  puts $out "$title: [llength $starts] start cells ($from), [llength $ends] end cells ($to)"
  close $out
  if {[llength $starts] && [llength $ends]} {
    report_checks -path_delay max -scenes slow -from $starts -to $ends -fields {fanout cap slew} >> $file
  }
}

# floorplan
# The core is fixed at RTL freeze (Gavle-L2 specification, section Floorplan): 15,977.6 um2 of cells and
# 19,966.0 um2 of macros in the frozen netlist at 48% starting utilization and 1.6:1, snapped to whole sites
# and rows. A later netlist keeps this outline; the floorplan stops if it would start above 48%.
set core_width 216.324
set core_height 346.140
set floorplan_utilization 0.48
set floorplan_aspect 1.6
set core_margin 1.08
set macro_halo 2.0
set corrector_channel 24.0
set stack_seam 0.48
set pair_gap 1.08
set tag_channel 16.0
set west_zone_share 0.5
set middle_band_min 20.0
# orientation of the tag macros, whose pins lie on one vertical edge: MY puts them on the east edge
set tag_facing MY

# pins
set pin_layer_side M4
set pin_layer_south M5
set pin_corner_keepout 5.0
set pin_min_distance 0.4

# fill: decoupling cells widest first, then the narrow fillers, of every threshold
# Wide cells keep the count of fill instances, and with it the size of the routed database, about a tenth of what
# one- and two-site fillers alone give.
set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt $vt_tags {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set mesh_width 2.0
set mesh_spacing 3.4
set m8_pitch 10.8
set m8_offset 4.0
set m9_pitch 10.8
set m9_offset 4.0

# placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
# most registers behind one clock gate; a gate with more is copied per group of nearby registers
set gate_group_size 64
# options of the tree builder that its tool adds to OpenROAD's, as the flow's CTS_ARGS
set clock_tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set clock_tree_options $::env(CTS_ARGS)
}
# repairs aim past zero, for the difference between the flow's timing and sign-off's and for the late changes
# (Gavle-L2 specification, section Timing closure)
set setup_margin 25
set hold_margin 20

# global route
set route_adjustment 0.25

# scan
set scan_chain_count 16
set ring_scan_chain 15
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set async_inputs {rst_n ring_rst_n}
set sync_first_stage_pattern {*first_stage*}

# timing paths named by the plan
# S1: the registered request at the port, through the hazard compares, into the bank's S2 registers.
# S2: the tag macro, through tag correction and compare, into the registers that hold the hit way.
set s1_path_from {u_port.head_*}
set s1_path_to {u_bank*.u_lookup.s2_*}
set s2_path_from {u_bank*.u_tag.u_macro}
set s2_path_to {u_bank*.u_lookup.s3_*}

# steps that a level built from this flow adds at named points of the stages, as procedures step_POINT
proc run_steps {point} {
  if {[llength [info procs ::step_$point]]} {
    puts "flow: steps at $point"
    ::step_$point
  }
}

# settings of another level built from this flow (a speed grade) override the ones above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
