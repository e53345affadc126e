source flow/settings.tcl
set view_dir $flow_dir/views

# clock-to-output of one arc of a Liberty view, read alone with the abstract
# The open timer reads the view as the chip will, so a view written with the wrong corner shows here.
if {[info exists ::env(VIEW_CHECK)]} {
  set liberty $::env(VIEW_CHECK)
  set report $::env(VIEW_REPORT)
  set output xbar_rsp_valid
  read_lef $tech_lef
  read_lef $view_dir/$design.lef
  read_liberty $liberty

  set wrapper [file rootname $report].v
  set out [open $wrapper w]
  puts $out "module view_check (clk, q);"
  puts $out "  input clk;"
  puts $out "  output q;"
  puts $out "  $design u_block (.clk(clk), .$output\(q));"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design view_check

  # the arc holds the block's clock insertion, which an ideal clock would take out again
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_transition 20 [get_ports clk]
  set_load 10 [get_ports q]
  set_output_delay 0 -clock clk [get_ports q]
  set out [open $report w]
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_ports q]] 0]
    set arrival {}
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq "u_block/$output"} {
        set arrival [get_property $point arrival]
      }
    }
    if {$arrival eq ""} {
      error "no path from clk to $output in $liberty"
    }
    puts $out [format "%s clk %s %s %.1f" [file tail $liberty] $output $side $arrival]
  }

  # the shortest clock period of the view, which a mixed-corner session also takes from the slow corner
  sta::redirect_string_begin
  report_check_types -min_period -verbose
  set listing [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+min period} $listing -> period]} {
    error "no min period check on clk in $liberty"
  }
  puts $out [format "%s clk minimum period %.1f" [file tail $liberty] [expr {abs($period)}]]
  close $out
  report_checks -path_delay min_max -to [get_ports q] -digits 1
  puts $listing

# constraints of one mode of the layout's level as the flow reads them after the tree
# Port delays then refer to a register near the mean clock arrival, which the wires of the extraction set.
} elseif {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_libraries
  read_db $flow_dir/final.odb
  read_spef $view_dir/$design.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/${design}_$mode.sdc

  # the port driver is named without its slow library, so the file serves every corner
  set file [open $view_dir/${design}_$mode.sdc]
  set text [read $file]
  close $file
  set file [open $view_dir/${design}_$mode.sdc w]
  puts -nonewline $file [regsub -all -- {-library \S+ (-lib_cell)} $text {\1}]
  close $file

# timing model of one corner
# With several corners loaded, a view took its clock period from the slowest one.
} else {
  set corner $::env(VIEW_CORNER)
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

  # functional constraints after the tree
  # The copy has no set_driving_cell, which would add the port driver's delay into every arc of the view.
  read_spef $view_dir/$design.spef
  set ::clock_tree_built 1
  read_sdc $view_dir/func.sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}
