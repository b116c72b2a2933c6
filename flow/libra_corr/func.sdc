# CLOCKS
# Both clocks come from one generator with rising edges aligned, so every crossing is timed as an ordinary path.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC may bring either clock's edge to its pin up to 50 ps before the other's. An inter-clock uncertainty
# replaces the clocks' own, so the crossings carry both.
set pin_skew 50
foreach {from to} {clk cfg_clk cfg_clk clk} {
  set_clock_uncertainty -setup [expr {30 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
# Timing views are written without port drivers, because write_timing_model would add their delay to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
}

set_load 4 [get_ports {s_warp_tready m_cost_tdata[*] m_cost_tuser[*] m_cost_tlast m_cost_tvalid}]
set_load 8 [get_ports {s_frame1_tready scan_out[*]}]
set_load 8 [get_ports -filter "direction == output" s_axil_*]

# SCAN ENABLE
# scan_en is low in functional operation and in capture, and the shift mode holds it high. It changes only between
# shift and capture, with the clocks at the shift rate or stopped, so that transition is timed in neither mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# warped features
set_input_delay {*}$core -max 400 [get_ports {s_warp_tdata[*] s_warp_tvalid s_warp_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_warp_tdata[*] s_warp_tvalid s_warp_tlast}]
set_output_delay {*}$core -max 400 [get_ports s_warp_tready]
set_output_delay {*}$core -min 0 [get_ports s_warp_tready]

# frame-1 features
set_input_delay {*}$core -max 450 [get_ports {s_frame1_tdata[*] s_frame1_tvalid s_frame1_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_frame1_tdata[*] s_frame1_tvalid s_frame1_tlast}]
set_output_delay {*}$core -max 450 [get_ports s_frame1_tready]
set_output_delay {*}$core -min 0 [get_ports s_frame1_tready]

# costs
set_output_delay {*}$core -max 400 [get_ports {m_cost_tdata[*] m_cost_tuser[*] m_cost_tlast m_cost_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_cost_tdata[*] m_cost_tuser[*] m_cost_tlast m_cost_tvalid}]
set_input_delay {*}$core -max 400 [get_ports m_cost_tready]
set_input_delay {*}$core -min 0 [get_ports m_cost_tready]

# registers
set_input_delay {*}$config -max 1000 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$config -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$config -max 1000 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$config -min 0 [get_ports -filter "direction == output" s_axil_*]

# resets
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max 1000 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# scan, with chains 0 to 31 on clk and chain 32 on cfg_clk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$config -max 800 [get_ports {scan_in[32]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$config -max 800 [get_ports {scan_out[32]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[32]}]
