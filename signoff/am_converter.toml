include = "signoff/am_converter.limits.toml"
design = "designs/am_converter.json"

# The full-size bench takes minutes to compile in Verilator.
patience = 4

[files]
synth = "build/am_converter/1_synth.v"
odb = "build/am_converter/6_final.odb"
gds = "build/am_converter/6_final.gds"

# Port budgets
# Every port is registered on both sides, so the far side takes 60% of the
# period outside our pins. The reset takes 40%, leaving the rest for its tree.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/am_converter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/am_converter.shift.sdc"]

# SRAMs
# The views are build copies without power tables, so each macro counts at the
# specification's power alone.
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "build/views/fakeram7_256x32.lib"
model = ["rtl/macros/fakeram7_256x32.sv"]

# SRAMs that the top's testbench also simulates
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the RTL ties scan_out low"

# Test interface
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the converter has no clock gate and no reset synchronizer, and keeps the port so that every partition has the same test interface"
