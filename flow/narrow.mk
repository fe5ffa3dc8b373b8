# Sign-off steps of the narrowed outline

# Level builds
# The narrowed slice shares the base slice's netlist, and the narrowed top
# takes its pins from the base top's floorplan. Each waits for the base step
# that writes what it reads, and is then built beside the base level. The
# converter is frozen and keeps its base build and views.
NARROW_MAKE_VARIABLES = VARIANT=narrow ABSTRACT_STAGE=6_final THREADS=$(THREADS)
command_build-am_slice-narrow = $(MAKE) -j1 slice-finish $(NARROW_MAKE_VARIABLES)
command_abstracts-narrow = $(MAKE) -j2 slice-abstract partition-views $(NARROW_MAKE_VARIABLES)
command_build-am_top-narrow = $(MAKE) -j1 top-vt $(NARROW_MAKE_VARIABLES)

# Sign-off runs
SIGNOFF_JOBS_am_slice-narrow ?= 6
SIGNOFF_JOBS_am_top-narrow ?= 14
$(foreach level,am_slice-narrow am_top-narrow,$(eval $(call signoff_run_command,$(level))))

# Own checks
command_narrow-pins = \
  $(SIGNOFF_PYTHON) checks/narrow_pins.py $(BUILD)/am_top/8_vt.def $(BUILD)/am_top-narrow/8_vt.def \
  && $(SIGNOFF_PYTHON) checks/narrow_pins.py $(BUILD)/am_slice/6_final.def $(BUILD)/am_slice-narrow/6_final.def
command_scan-shift-narrow = for level in am_slice am_top; do \
  final=$$(if [ $$level = am_top ]; then echo 8_vt; else echo 6_final; fi); \
  tclsh tests/scan/scan_shift.tcl $$level $(BUILD)/$$level-narrow/$$final.v \
    $(BUILD)/$$level-narrow/reports/3_place.scan.rpt $(SIGNOFF_OUT)/scan_shift/$$level-narrow || exit 1; done
command_flat-timing-narrow = FLAT_OUT=$(SIGNOFF_OUT)/flat-narrow THREADS=$(THREADS) \
  FLAT_TOP_NETLIST=$(BUILD)/am_top-narrow/8_vt.v FLAT_SLICE_NETLIST=$(BUILD)/am_slice-narrow/6_final.v \
  FLAT_CONVERTER_SIGNOFF=$(SIGNOFF_OUT)/am_converter FLAT_SLICE_SIGNOFF=$(SIGNOFF_OUT)/am_slice-narrow \
  FLAT_TOP_SIGNOFF=$(SIGNOFF_OUT)/am_top-narrow checks/flat_timing.sh am_top
define narrow_level_commands
command_slvt-$(1)-narrow = $(SIGNOFF_PYTHON) checks/slvt_share.py $(BUILD)/$(1)-narrow/$(call final_stage,$(1)).def
command_floorplan-$(1)-narrow = LEVEL=$(1) VARIANT=narrow ODB=$(BUILD)/$(1)-narrow/$(call final_stage,$(1)).odb \
  CHAINS=$(BUILD)/$(1)-narrow/reports/3_place.scan.rpt \
  $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl
endef
$(foreach level,am_slice am_top,$(eval $(call narrow_level_commands,$(level))))

# Steps in their order, each with the steps it waits for
# The base steps that a narrowed step reads come first: the partition views
# step writes the converter's views too, and the frozen tables and the pin
# check compare with the base levels' final databases, so the narrowed
# levels' sign-off runs and the pin check wait for the base builds. In R28
# the narrowed top's build ended before the base top's could have, and its
# sign-off and pin check started with no base top database to compare with.
NARROW_STEP_NAMES := build-am_slice-narrow abstracts-narrow build-am_top-narrow \
  run-am_slice-narrow run-am_top-narrow narrow-pins scan-shift-narrow flat-timing-narrow \
  slvt-am_slice-narrow slvt-am_top-narrow floorplan-am_slice-narrow floorplan-am_top-narrow
after_build-am_slice-narrow := synth-am_slice
after_abstracts-narrow := build-am_slice-narrow abstracts
after_build-am_top-narrow := abstracts-narrow floorplan-base-top
after_run-am_slice-narrow := build-am_slice-narrow build-am_slice
after_run-am_top-narrow := build-am_top-narrow build-am_top run-am_converter run-am_slice-narrow
after_narrow-pins := build-am_top-narrow build-am_top build-am_slice-narrow build-am_slice
after_scan-shift-narrow := build-am_top-narrow
after_flat-timing-narrow := run-am_converter run-am_slice-narrow run-am_top-narrow
after_slvt-am_slice-narrow := build-am_slice-narrow
after_slvt-am_top-narrow := build-am_top-narrow
after_floorplan-am_slice-narrow := build-am_slice-narrow
after_floorplan-am_top-narrow := build-am_top-narrow

# Hand-off views of the narrowed outline
command_handoff-narrow = $(MAKE) -j1 handoff VARIANT=narrow HANDOFF_RUN=$(HANDOFF_RUN)
after_handoff-narrow := run-am_top-narrow
NARROW_STEP_NAMES += handoff-narrow
