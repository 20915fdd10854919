# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds the scan enable high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# In test mode the reset synchronizers pass the port resets straight through.
set_case_analysis 1 [get_ports test_mode]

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
# Every port is held to 4.0 ns of the shift period, against the clock of the logic behind it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# core_clk inputs: hits, payload, credits, verdicts, reports and scan
set core_in [get_ports [concat hit_valid {hit_data[*]} pay_valid {pay_data[*]} {crd_return[*]} vrd_valid {vrd_tag[*]} \
  vrd_match rpt_ready scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in

# core_clk outputs
set core_out [get_ports [concat hit_ready pay_ready dsp_valid {dsp_engine[*]} {dsp_tag[*]} dsp_first dsp_last \
  {dsp_bytes[*]} {dsp_flow[*]} {dsp_rule[*]} {dsp_data[*]} rpt_valid {rpt_data[*]} $core_scan_out]]
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# fab_clk: AHB-Lite and chain 15
set fab_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fab_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}]
set_input_delay {*}$fab_outside -max 4000 $fab_in
set_input_delay {*}$fab_outside -min 0 $fab_in
set_output_delay {*}$fab_outside -max 4000 $fab_out
set_output_delay {*}$fab_outside -min 0 $fab_out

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

# The reset ports reach the flops through the test bypass of the reset synchronizers, so their paths are bounded
# like crossings.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
