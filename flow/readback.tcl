source flow/settings.tcl

# one key and value a line
proc write_figures {file figures} {
  set out [open $file.part w]
  foreach {key value} $figures {
    puts $out "$key $value"
  }
  close $out
  file rename -force $file.part $file
}

proc read_figures {file} {
  set in [open $file]
  set figures [dict create]
  foreach line [split [read $in] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $in
  return $figures
}

# "none" where no path is timed, such as to the scan outputs, which scan_mode holds at 0 in the functional mode
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# clocks, their reference registers and the port groups of the Gavle-L2 integration notes, section Port timing
set clocks {clk ring_clk}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set port_groups [list \
  xbar_in {xbar_req_valid xbar_req_write xbar_req_addr* xbar_req_id* xbar_req_last xbar_req_wdata* xbar_req_wmask* xbar_rsp_ready} \
  xbar_out {xbar_req_ready xbar_rsp_valid xbar_rsp_id* xbar_rsp_last xbar_rsp_error xbar_rsp_rdata*} \
  mem_in {mem_req_ready mem_fill_valid mem_fill_id* mem_fill_last mem_fill_data* mem_fill_poison} \
  mem_out {mem_req_valid mem_req_line* mem_req_id* mem_req_last mem_req_victim mem_req_victim_line* mem_req_wdata* mem_req_poison mem_fill_ready} \
  ring_in {ring_in_valid ring_in_data*} \
  ring_out {ring_out_valid ring_out_data*} \
  scan_in_core $core_scan_in \
  scan_out_core $core_scan_out \
  scan_in_ring {scan_in[15]} \
  scan_out_ring {scan_out[15]}]

proc port_group_slacks {port_groups} {
  set figures {}
  foreach {group patterns} $port_groups {
    set ports [get_ports $patterns]
    if {[string match *_in* $group]} {
      lappend figures setup_$group [worst_path_slack -path_delay max -from $ports]
      lappend figures hold_$group [worst_path_slack -path_delay min -from $ports]
    } else {
      lappend figures setup_$group [worst_path_slack -path_delay max -to $ports]
      lappend figures hold_$group [worst_path_slack -path_delay min -to $ports]
    }
  }
  return $figures
}

set kind $::env(READBACK_KIND)
set corner $::env(READBACK_CORNER)
set figure_file $::env(READBACK_FIGURES)

# the routed netlist with its parasitics and one mode's constraints, as the chip reads them
# The kit's LEFs serve only to link the netlist. Warnings between the two markers are counted by the check.
if {$kind eq "timing"} {
  set set_dir $::env(READBACK_SET)
  set mode $::env(READBACK_MODE)
  set sdc $::env(READBACK_SDC)
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $set_dir/$design.v
  link_design $design
  read_spef $set_dir/${design}_$corner.spef

  puts "readback: constraints begin"
  if {[catch {read_sdc $sdc} message]} {
    puts "readback: error: $message"
  }
  puts "readback: constraints end"

  set figures [list \
    setup [worst_path_slack -path_delay max] \
    hold [worst_path_slack -path_delay min] \
    output_setup [worst_path_slack -path_delay max -to [all_outputs]] \
    output_hold [worst_path_slack -path_delay min -to [all_outputs]] \
    internal_setup [worst_path_slack -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]]]

  # clock arrival at each reference register, early and late, for the check of the Liberty views
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach clock $clocks {
    if {![regexp "\\-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" $text -> pin]} {
      error "no reference register of $clock in $sdc"
    }
    with_output_to_variable report [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "no rising arrival of $clock at $pin: $report"
    }
    lappend figures reference_$clock $pin reference_${clock}_early $early reference_${clock}_late $late
  }
  if {$mode eq "func"} {
    lappend figures {*}[port_group_slacks $port_groups]
  }
  write_figures $figure_file $figures
  report_checks -path_delay min_max -digits 3

# one Liberty view as a cell of the chip, with the core clock's period and the external delays of the functional
# mode of the view's level (Gavle-L2 integration notes, section Port timing)
# The chip's registers are balanced against the slice's tree, so every external delay counts from the reference
# register's clock arrival, which the netlist's reading at the same corner gives: late for the setup side of an
# input and early for that of an output, the other way round for hold.
} elseif {$kind eq "liberty"} {
  set liberty $::env(READBACK_LIBERTY)
  set reference [read_figures $::env(READBACK_REFERENCE)]
  set period $::env(READBACK_PERIOD)
  set level_budgets $::env(READBACK_BUDGETS)
  if {![string is double -strict $period]} {
    error "READBACK_PERIOD '$period' is not a period in ps"
  }
  foreach key {xbar mem ring} {
    if {![dict exists $level_budgets $key] || ![string is double -strict [dict get $level_budgets $key]]} {
      error "no $key budget in READBACK_BUDGETS '$level_budgets'"
    }
  }
  read_lef $tech_lef
  read_lef $::env(READBACK_LEF)
  foreach lib [corner_libs $corner] {
    if {[string match *INVBUF_RVT* $lib]} {
      read_liberty $lib
    }
  }
  read_liberty $liberty

  # a wrapper with every signal pin of the block on a port of the same name
  set master [[ord::get_db] findMaster $design]
  set widths [dict create]
  set directions [dict create]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict set widths $name [expr {max([dict get [dict merge [dict create $name -1] $widths] $name], $bit)}]
    dict set directions $name [string tolower [$term getIoType]]
  }
  set wrapper [file rootname $figure_file].v
  set out [open $wrapper w]
  puts $out "module liberty_check ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
  puts $out "  $design u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design liberty_check

  create_clock -name clk -period $period [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_input_transition 20 [get_ports {clk ring_clk}]
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set data_inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend data_inputs [get_full_name $port]
    }
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $data_inputs]
  set_load 10 [all_outputs]
  # the chip's own derates, which the clock-to-output arcs of the view do not carry
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  set xbar [dict get $level_budgets xbar]
  set mem [dict get $level_budgets mem]
  set ring [dict get $level_budgets ring]
  # the core chains keep the crossbar's budget, and the ring's chain the ring's
  set budgets [list \
    xbar_in clk $xbar xbar_out clk $xbar mem_in clk $mem mem_out clk $mem ring_in ring_clk $ring ring_out ring_clk $ring \
    scan_in_core clk $xbar scan_out_core clk $xbar scan_in_ring ring_clk $ring scan_out_ring ring_clk $ring]
  foreach {group clock delay} $budgets {
    set early [dict get $reference reference_${clock}_early]
    set late [dict get $reference reference_${clock}_late]
    set ports [get_ports [dict get $port_groups $group]]
    if {[string match *_in* $group]} {
      set_input_delay -clock $clock -max [expr {$delay + $late}] $ports
      set_input_delay -clock $clock -min $early $ports
    } else {
      set_output_delay -clock $clock -max [expr {$delay - $early}] $ports
      set_output_delay -clock $clock -min [expr {-$late}] $ports
    }
  }

  set figures [list period_clk $period budget_xbar $xbar budget_mem $mem budget_ring $ring]
  lappend figures {*}[port_group_slacks $port_groups]
  with_output_to_variable listing {report_check_types -min_period -verbose}
  if {![regexp {(-?[0-9.]+)\s+min period} $listing -> minimum]} {
    error "no min period check in $liberty"
  }
  lappend figures minimum_period [format %.1f [expr {abs($minimum)}]]
  write_figures $figure_file $figures
  puts $listing
  report_checks -path_delay min_max -digits 3
}
