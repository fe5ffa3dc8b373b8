# Synthesis, scan and SRAM views
#
# Variables:
#   BUILD       build folder, build by default; level L writes to $(BUILD)/L/
#   VIEWS_DIR   SRAM Liberty copies, $(BUILD)/views by default
#   PYTHON_EXE  Python for flow/sram_views.py, python3 if unset
#   SYNTH_VT    Vt list of synthesis; the first gives flops, ties and buffers
#   BLOCK_LEFS  partition abstracts, needed by the top's stand-alone scan step
# Outputs:
#   $(VIEWS_DIR)/fakeregfile_128x64.lib, fakeram_256x128.lib, fakeram7_256x32.lib
#   $(BUILD)/L/1_synth.v, 1_synth.log, 1_synth_cells.txt, 1_synth_stat.txt, 1_synth_check.txt
#   $(BUILD)/L/2_scan.odb, 2_scan.v, 2_scan.log, scan_chains.txt
#   $(BUILD)/L/scan_shift/scan_shift.log
# Targets: views, synth, synth-L, scan-L, scan-shift, scan-shift-L

BUILD ?= build
VIEWS_DIR ?= $(BUILD)/views
SYNTH_VT ?= LVT RVT
BLOCK_LEFS ?=
SYNTH_LEVELS := am_slice am_converter am_top
SYNTH_PYTHON := $(or $(PYTHON_EXE),python3)
SYNTH_VIEWS := $(addprefix $(VIEWS_DIR)/,fakeregfile_128x64.lib fakeram_256x128.lib fakeram7_256x32.lib)

$(SYNTH_VIEWS) &: flow/sram_views.py
	$(SYNTH_PYTHON) flow/sram_views.py $(VIEWS_DIR)

.PHONY: views
views: $(SYNTH_VIEWS)

define synth_level_rules
$(BUILD)/$(1)/1_synth.v: flow/synth.tcl flow/rtl_files.tcl $(shell tclsh flow/rtl_files.tcl $(1)) $(SYNTH_VIEWS)
	@mkdir -p $(BUILD)/$(1)
	LEVEL=$(1) BUILD=$(BUILD)/$(1) VIEWS=$(VIEWS_DIR) SYNTH_VT="$(SYNTH_VT)" TMPDIR=/tmp TERM=xterm \
	  yosys -c flow/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@cat $(BUILD)/$(1)/1_synth_cells.txt

$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/1_synth.v flow/scan.tcl
	SCAN_NETLIST=$(BUILD)/$(1)/1_synth.v LEVEL=$(1) BUILD=$(BUILD)/$(1) VIEWS=$(VIEWS_DIR) \
	  BLOCK_LEFS="$(BLOCK_LEFS)" \
	  openroad -no_init -no_splash -threads 4 -exit flow/scan.tcl > $(BUILD)/$(1)/2_scan.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/2_scan.log; exit 1; }

$(BUILD)/$(1)/scan_shift/scan_shift.log: $(BUILD)/$(1)/2_scan.odb tests/scan/scan_shift.tcl tests/scan/scan_shift_tb.sv
	VIEWS=$(VIEWS_DIR) tclsh tests/scan/scan_shift.tcl $(1) $(BUILD)/$(1)/2_scan.v \
	  $(BUILD)/$(1)/scan_chains.txt $(BUILD)/$(1)/scan_shift

.PHONY: synth-$(1) scan-$(1) scan-shift-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
scan-$(1): $(BUILD)/$(1)/2_scan.odb
scan-shift-$(1): $(BUILD)/$(1)/scan_shift/scan_shift.log
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level_rules,$(level))))

.PHONY: synth scan-shift
synth: $(addprefix synth-,$(SYNTH_LEVELS))
scan-shift: $(addprefix scan-shift-,$(SYNTH_LEVELS))
