# am_converter clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 40
set sram_clock_pins {clk rclk wclk}
set hold_margin 20
# The last hold repair on extracted parasitics keeps 20 ps, the margin of the
# route stage. Hold inside a partition reads a few ps worse in flat timing of
# the hierarchy than alone (the converter held by +1.4 ps at FF and the flat
# hierarchy by +2.0 ps with 5 ps, R16 and R20), and the ECO repairs on
# estimated wires for the nets that it changes: in R23 the narrowed slice's
# ECO left a scan hop at +10.2 ps against 10, and the same hop read -6.6 ps
# at FF on the rerouted database, since the ECO does not time that database.
set eco_hold_margin 20
set sram_clock_buffer BUFx4_ASAP7_75t_L
