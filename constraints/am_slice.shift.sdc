# am_slice, scan shift mode (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift holds both at 1: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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

# Every port
# The top's tester budget is 4 ns at its pins. Half the shift period outside
# our pins leaves 1 ns for the top's wiring between them.
set inputs [get_ports -filter "direction == input" {ss_* road_ready cfg_* scan_in* core_rst_n}]
set outputs [all_outputs]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 $outputs
set_output_delay {*}$core -min 0 $outputs

# Slice number
# slice_index is tied at the top, so no clock launches it. It is bounded like
# an asynchronous pin rather than held by case analysis, which would time the
# slice for one of its four values only.
set_input_delay {*}$core 0 [get_ports slice_index*]
set_max_delay 943 -ignore_clock_latency -from [get_ports slice_index*]
set_false_path -hold -from [get_ports slice_index*]
