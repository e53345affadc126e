# usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST [THREADS [CHOICES]]
lassign $argv out_dir file_list threads like
if {$threads eq ""} {
  set threads 6
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries at the slow corner
set cell_libs {}
foreach vt {R L SL} {
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
set_thread_count $threads

# cells kept out
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the RTL and the scan step.
# FAx1 comes in one weak size only, and its sum output drove the slowest stages of the syndrome trees.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* DHL* DLL* FAx1_ASAP7_75t_*}
set_dont_use {*_ASAP7_75t_SRAM}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures {leak_price 0.15}

# sources
set list_file [open $file_list]
set sources {}
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top gavle_l2 {*}$sources
link_design gavle_l2

# clock gates of the RTL
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

set ::flow_test_free 0
read_sdc -read_dir /opt/signoff constraints/func.sdc
# A changed RTL is built with the operators and polarities of the run that wrote CHOICES, so that the
# functional ECO finds most of its logic in the routed base.
if {$like ne ""} {
  synthesize -effort medium -stages $out_dir/stages -like $like
} else {
  synthesize -effort medium -stages $out_dir/stages
}
report_choices > $out_dir/synth_choices.txt

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/gavle_l2.v
