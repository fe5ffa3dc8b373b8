# am_slice, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Held at 0 here and in the flow. SDFH keeps unconditional setup and hold arcs
# on SI, so the chains and the scan ports are timed and hold-repaired in this
# mode as well.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Port loads and drivers
set_load 5 [all_outputs]
# Timing views are written without drivers, because write_timing_model would
# fold the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
# The bitmaps and pattern banks have only a typical view and get 10%, on
# their delays and on their setup and hold checks. A check factor above 1
# tightens setup when late and hold when early; -cell_delay alone leaves
# the check arcs as they are.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters
set_timing_derate -late -cell_check 1.10 $sram_masters
set_timing_derate -early -cell_check 1.10 $sram_masters

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port is registered on both sides of the boundary. The far side, with
# the top's channel, gets 60% of the period outside our pins.
set outside 566
set reset_outside 377

# ID bus
set_input_delay {*}$core -max $outside [get_ports {ss_valid* ss_last* ss_id*}]
set_input_delay {*}$core -min 0 [get_ports {ss_valid* ss_last* ss_id*}]
set_output_delay {*}$core -max $outside [get_ports ss_release]
set_output_delay {*}$core -min 0 [get_ports ss_release]

# Road interface
set_input_delay {*}$core -max $outside [get_ports road_ready]
set_input_delay {*}$core -min 0 [get_ports road_ready]
set_output_delay {*}$core -max $outside [get_ports {road_valid road_data*}]
set_output_delay {*}$core -min 0 [get_ports {road_valid road_data*}]

# Configuration bus
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$core -max $outside $cfg_inputs
set_input_delay {*}$core -min 0 $cfg_inputs
set_output_delay {*}$core -max $outside $cfg_outputs
set_output_delay {*}$core -min 0 $cfg_outputs

# Scan ports
# The tester drives and reads these only in shift mode, which has its own
# 5 ns budget. Here they carry no function, so they keep 10% of the period
# outside and the chains are free to run from the south edge to the north end.
set_input_delay {*}$core -max 94 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 94 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Reset
# The synchronous reset leaves a top register with nothing after it, so the
# top keeps 40% and the reset tree in here gets 60%.
set_input_delay {*}$core -max $reset_outside [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Slice number
# slice_index is tied at the top, so no clock launches it. It is bounded like
# an asynchronous pin rather than held by case analysis, which would time the
# slice for one of its four values only.
set_input_delay {*}$core 0 [get_ports slice_index*]
set_max_delay 943 -ignore_clock_latency -from [get_ports slice_index*]
set_false_path -hold -from [get_ports slice_index*]
