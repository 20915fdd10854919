# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation holds the scan enable low, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional operation uses the reset synchronizers, not their test bypass.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The window and ring macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# hits and payload, west
set west_in [get_ports {hit_valid hit_data[*] pay_valid pay_data[*]}]
set west_out [get_ports {hit_ready pay_ready}]
set_input_delay {*}$core_outside -max 450 $west_in
set_input_delay {*}$core_outside -min 0 $west_in
set_output_delay {*}$core_outside -max 450 $west_out
set_output_delay {*}$core_outside -min 0 $west_out

# dispatch, credits and verdicts, east
set east_in [get_ports {crd_return[*] vrd_valid vrd_tag[*] vrd_match}]
set east_out [get_ports {dsp_valid dsp_engine[*] dsp_tag[*] dsp_first dsp_last dsp_bytes[*] dsp_flow[*] dsp_rule[*] dsp_data[*]}]
set_input_delay {*}$core_outside -max 550 $east_in
set_input_delay {*}$core_outside -min 0 $east_in
set_output_delay {*}$core_outside -max 550 $east_out
set_output_delay {*}$core_outside -min 0 $east_out

# reports, east
set_input_delay {*}$core_outside -max 600 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 600 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpt_valid rpt_data[*]}]

# AHB-Lite, north
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 900 $ahb_in
set_input_delay {*}$fab_outside -min 0 $ahb_in
set_output_delay {*}$fab_outside -max 900 $ahb_out
set_output_delay {*}$fab_outside -min 0 $ahb_out

# scan and test, north
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_outside -max 550 $core_test
set_input_delay {*}$core_outside -min 0 $core_test
set_output_delay {*}$core_outside -max 550 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_outside -max 550 [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max 550 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Every core_clk and fab_clk crossing passes a two-flop synchronizer or is held data qualified by one, so only its
# delay is bounded, to keep the synchronizer's settling time.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same bound from the fabric side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same from the fabric side.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# RESETS
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]

# The reset ports are asserted asynchronously at the reset synchronizers and released through them, so their paths
# are bounded like crossings.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
