# loads, wires and slacks of a list of nets on one routed database, for the comparison of a layout before and
# after a late change (scripts/eco_taps.py lists the nets, scripts/eco_loads.py joins two reports)
# LOADS_DB: the database; LOADS_NETS: a table whose first column names the nets; LOADS_OUT: the report;
# LOADS_SPEF: parasitics to read at both corners, else the wires are extracted here
source flow/settings.tcl
read_libraries
read_db $::env(LOADS_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(LOADS_SPEF)] && $::env(LOADS_SPEF) ne ""} {
  read_spef -corner slow $::env(LOADS_SPEF)
  read_spef -corner fast $::env(LOADS_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(LOADS_OUT)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set table [open $::env(LOADS_NETS)]
set names {}
foreach line [lrange [split [string trimright [read $table] "\n"] "\n"] 1 end] {
  lappend names [lindex [split $line "\t"] 0]
}
close $table

set block [ord::get_db_block]
set out [open $::env(LOADS_OUT) w]
puts $out "worst_setup_ns\t[format %.4f [sta::worst_slack -max]]"
puts $out "worst_hold_ns\t[format %.4f [sta::worst_slack -min]]"
set missing 0
foreach name $names {
  # DEF escapes brackets; the database keeps the same text
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "net\t$name\tmissing"
    incr missing
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts $out "net\t$name\tdriver\t$driver"
  sta::with_output_to_variable report {report_net -digits 4 -corner slow [get_nets -quiet [$net getName]]}
  puts $out $report
  if {$driver ne ""} {
    set pin [sta::find_pin $driver]
    if {$pin ne "NULL" && $pin ne ""} {
      puts $out "slack\t$name\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
    }
  }
}
close $out
puts "eco_loads: [llength $names] nets, $missing missing"
