include = "signoff/am_top.limits.toml"
design = "designs/am_top.json"

# The full-size bench takes minutes to compile in Verilator.
patience = 4

# axi_clk is core_clk divided by two with rising edges aligned at the pins.
# In shift both are driven in phase from the tester.
related_clocks = [["core_clk", "axi_clk"]]

# The narrowed top is built from the same netlist into its own folder.
[files]
synth = "build/am_top/1_synth.v"
odb = "build/am_top-narrow/8_vt.odb"
gds = "build/am_top-narrow/8_vt.gds"

# Narrowed outline
[frozen]
start = "build/am_top/8_vt.odb"
keep = ["ports", "pins"]
except = ["road_*"]
reason = "the road pins move 46 um west with the east edge, and checks/narrow_pins.py holds them to the base's order, y, layer and shape"

# Four slices of 150.07 um, the base converter, channels of 8 um and the
# two bands: 680 x 287 um
[[goal]]
figure = "die_area_um2"
max = 195300

# Port budgets beyond the specification's
# In func the scan ports keep 94 ps outside, 10% of the core_clk period, and
# the resets carry a zero input delay and a set_max_delay. In shift every
# port gets the tester's 4 ns, the resets too.
[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/am_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/am_top.shift.sdc"]

# Partitions
# The converter is frozen, so its base views and its base run serve both
# outlines. The slices are the narrowed ones, judged by their own run.
[[macro]]
name = "am_converter"
lef = "build/am_converter/am_converter.lef"
gds = "build/am_converter/6_final.gds"
lib = { slow = "build/am_converter/am_converter_slow.lib", typical = "build/am_converter/am_converter_typical.lib", fast = "build/am_converter/am_converter_fast.lib" }
report = "build/signoff/am_converter/report.json"

[[macro]]
name = "am_slice"
lef = "build/am_slice-narrow/am_slice.lef"
gds = "build/am_slice-narrow/6_final.gds"
lib = { slow = "build/am_slice-narrow/am_slice_slow.lib", typical = "build/am_slice-narrow/am_slice_typical.lib", fast = "build/am_slice-narrow/am_slice_fast.lib" }
report = "build/signoff/am_slice-narrow/report.json"

# SRAMs inside the partitions
# The views are build copies without power tables, so each macro counts at the
# specification's power alone.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/views/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "build/views/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "build/views/fakeram7_256x32.lib"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, each into the two-flop am_reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode makes am_reset_sync transparent while shifting, and the tester holds both pins inactive then"

# Constant outputs of the slice
# These six output ports of am_slice are driven by a TIELO cell behind the
# port buffer in its final netlist, so its timing view has no arc for them
# and the search takes them as asynchronous. They carry 0 in every mode.
[[crossing]]
scheme = "static"
from = ["u_slice*.road_data[8]", "u_slice*.road_data[9]", "u_slice*.road_data[10]",
        "u_slice*.cfg_rdata[14]", "u_slice*.cfg_rdata[15]", "u_slice*.cfg_rdata[30]"]
reason = "tied low inside am_slice (TIELOx1 into the port buffer of each bit), constant in every mode"

# Own check, shown to fail on a damaged copy
# road_valid is moved to y = 1 um in the narrowed top's final DEF.
[[fault]]
name = "road_pin_moved"
build = "sed -E -i '/^ *- road_valid /,/;$/ s/(PLACED [(] -?[0-9]+) -?[0-9]+ [)]/\\1 1000 )/' build/am_top-narrow/8_vt.def"
command = "$PYTHON_EXE checks/narrow_pins.py build/am_top/8_vt.def build/am_top-narrow/8_vt.def"
says = "narrow_pins: FAIL"
needs = ["build/am_top/8_vt.def", "build/am_top-narrow/8_vt.def"]
