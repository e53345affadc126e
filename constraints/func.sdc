source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# test controls
if {![info exists ::flow_test_free] || !$::flow_test_free} {
  # functional mode holds scan off, so clock gates follow their enables and flops take D
  set_case_analysis 0 [get_ports scan_mode]
  # the enable is held off with it
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
# their setup and hold checks too: a -cell_delay derate moves the clock-to-output arc only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# crossbar port, west edge
set core_clock [at_mean_arrival clk]
set xbar_inputs [get_ports {xbar_req_valid xbar_req_write xbar_req_addr* xbar_req_id* xbar_req_last xbar_req_wdata* xbar_req_wmask* xbar_rsp_ready}]
set xbar_outputs [get_ports {xbar_req_ready xbar_rsp_valid xbar_rsp_id* xbar_rsp_last xbar_rsp_error xbar_rsp_rdata*}]
set_input_delay {*}$core_clock -max 400 $xbar_inputs
set_input_delay {*}$core_clock -min 0 $xbar_inputs
set_output_delay {*}$core_clock -max 400 $xbar_outputs
set_output_delay {*}$core_clock -min 0 $xbar_outputs

# memory port, east edge
set mem_inputs [get_ports {mem_req_ready mem_fill_valid mem_fill_id* mem_fill_last mem_fill_data* mem_fill_poison}]
set mem_outputs [get_ports {mem_req_valid mem_req_line* mem_req_id* mem_req_last mem_req_victim mem_req_victim_line* mem_req_wdata* mem_req_poison mem_fill_ready}]
set_input_delay {*}$core_clock -max 500 $mem_inputs
set_input_delay {*}$core_clock -min 0 $mem_inputs
set_output_delay {*}$core_clock -max 500 $mem_outputs
set_output_delay {*}$core_clock -min 0 $mem_outputs

# register ring, south edge
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports
# chains 0 to 14 hold core flops and chain 15 the ring flops. Their ends are ordinary flops in this mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# clock domain crossings
# clk and ring_clk are asynchronous and pass held words under synchronized handshakes, so each crossing is
# bounded to one core period instead of being timed against a phase. Clock groups would remove the bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
# the same bound from the ring side into the core.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
# hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# likewise from the ring into the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# both resets are asserted at any time and pass a two-stage synchronizer, so only their wire is bounded.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 500
# hold is not checked on an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
