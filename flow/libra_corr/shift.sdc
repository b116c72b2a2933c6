# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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

# MODE
# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written without port drivers, because write_timing_model would add their delay to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
}

set_load 8 [all_outputs]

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

# register file and chain 32 on cfg_clk, every other port on clk
set config_inputs [concat [get_ports -filter "direction == input" s_axil_*] [get_ports {cfg_rst_n scan_in[32]}]]
set config_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports {scan_out[32]}]]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $config_inputs} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $config_outputs} {
    lappend core_outputs $port
  }
}

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$config -max 4000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 4000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs
