# Prudhoe-AM build: synthesis, place and route

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all-place

# Thread counts are pinned per level: a stage repeats exactly only at the
# thread count that built it, and the stamps carry it. The converter and the
# slice build side by side on 4 and 8 threads, and the top on 12 beside the
# partitions' sign-off runs, since its detailed routes take most of its time.
THREADS ?= 8
THREADS_am_converter ?= 4
THREADS_am_slice ?= 8
THREADS_am_top ?= 12
level_threads = $(THREADS_$(1))
VARIANT ?= base
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
VIEWS_DIR := $(BUILD)/views

include flow/synth.mk
include flow/ci.mk
VT_LIST ?= $(SYNTH_VT)

# Levels, short names and build folders
# The narrowed outline builds the slice and the top in folders of their own.
# The converter is the same in both.
LEVELS := am_slice am_converter am_top
short_am_slice := slice
short_am_converter := converter
short_am_top := top
level_variant = $(if $(filter am_converter,$(1)),base,$(VARIANT))
variant_suffix = $(if $(filter narrow,$(call level_variant,$(1))),-narrow)
level_dir = $(BUILD)/$(1)$(call variant_suffix,$(1))

# Stages and the database each one writes
STAGES := floorplan place cts route eco finish
db_floorplan := 2_floorplan
db_place := 3_place
db_cts := 4_cts
db_route := 5_route
db_eco := 5_eco
db_finish := 6_final
input_floorplan = $(BUILD)/$(1)/1_synth.v flow/$(1)/floorplan.tcl $(call block_files,$(1)) $(call narrow_pins,$(1))
# The narrowed top takes its pins from the base top's floorplan.
narrow_pins = $(if $(and $(filter am_top,$(1)),$(filter narrow,$(VARIANT))),flow/am_top/narrow_pins.tcl $(BUILD)/am_top/2_floorplan.odb)
input_place = $(call level_dir,$(1))/2_floorplan.odb
input_cts = $(call level_dir,$(1))/3_place.odb flow/$(1)/clock.tcl
input_route = $(call level_dir,$(1))/4_cts.odb flow/$(1)/clock.tcl
input_eco = $(call level_dir,$(1))/5_route.odb flow/$(1)/clock.tcl flow/stage/extract.tcl flow/stage/port_registers.tcl
input_finish = $(call level_dir,$(1))/5_eco.odb

FLOW_TCL := $(sort $(wildcard flow/lib/*.tcl)) flow/scan.tcl
sdc_func = constraints/$(1).func.sdc
vt_tag_RVT := R
vt_tag_LVT := L
vt_tag_SLVT := SL
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt_tag_$(vt))_1x_220121a.lef) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeregfile_128x64.lef fakeram7_256x32.lef)

# Partition abstracts, read by the top
ABSTRACT_STAGE ?= 6_final
PARTITIONS := am_converter am_slice
abstract = $(foreach block,$(PARTITIONS),$(call level_dir,$(block))/abstract/$(block)$(1))
block_lefs = $(if $(filter am_top,$(1)),$(call abstract,.lef))
block_files = $(if $(filter am_top,$(1)),$(call abstract,.lef) $(call abstract,_slow.lib) $(call abstract,_fast.lib))
block_env = $(if $(filter am_top,$(1)),BLOCK_LEFS="$(call abstract,.lef)" \
  BLOCK_LIBS_SLOW="$(call abstract,_slow.lib)" BLOCK_LIBS_FAST="$(call abstract,_fast.lib)")

# Environment of every OpenROAD session
session_env = LEVEL=$(1) BUILD_DIR=$(call level_dir,$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v \
  PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) VARIANT=$(call level_variant,$(1)) \
  VT_LIST="$(VT_LIST)" THREADS=$(call level_threads,$(1)) SDC_FUNC=$(call sdc_func,$(1)) $(call block_env,$(1))

# One stage of one level
# A stage reruns when the md5 of its inputs changes, not their dates.
define stage_rule
$(call level_dir,$(1))/stamps/$(2).md5: $(call input_$(2),$(1)) $(SYNTH_VIEWS) FORCE
	@flow/tools/stamp $$@ $(call input_$(2),$(1)) $(SYNTH_VIEWS) $(call sdc_func,$(1)) \
	  $(FLOW_TCL) flow/stage/$(2).tcl flow/$(1)/setup.tcl \
	  -- THREADS=$(call level_threads,$(1)) VARIANT=$(call level_variant,$(1)) VT_LIST="$(VT_LIST)" OPENROAD=$(OPENROAD)

$(call level_dir,$(1))/$(db_$(2)).odb: $(call level_dir,$(1))/stamps/$(2).md5
	@mkdir -p $(call level_dir,$(1))/logs
	@echo "$(1): $(2)"
	$(call session_env,$(1)) $(OPENROAD) -no_init -no_splash -exit flow/stage/$(2).tcl \
	  > $(call level_dir,$(1))/logs/$(db_$(2)).log 2>&1 \
	  || { tail -n 30 $(call level_dir,$(1))/logs/$(db_$(2)).log; exit 1; }
	@grep -h '^$(db_$(2)):' $(call level_dir,$(1))/logs/$(db_$(2)).log || true
	@if [ -f $(call level_dir,$(1))/$(db_$(2)).def ]; then \
	  $(KLAYOUT) -zz -r flow/tools/picture.py \
	    -rd layout=$(call level_dir,$(1))/$(db_$(2)).def -rd out=$(call level_dir,$(1))/pictures/$(db_$(2)).png \
	    -rd lefs="$(KIT_LEFS) $(call block_lefs,$(1))" \
	    > $(call level_dir,$(1))/logs/$(db_$(2)).picture.log 2>&1; \
	fi

.PHONY: $(short_$(1))-$(2)
$(short_$(1))-$(2): $(call level_dir,$(1))/$(db_$(2)).odb
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# GDS by KLayout with the platform's layer map, cells kept as instances
KIT_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt_tag_$(vt))_220121a.gds)
block_gds = $(if $(filter am_top,$(1)),$(foreach block,$(PARTITIONS),$(call level_dir,$(block))/6_final.gds))
define gds_rule
$(call level_dir,$(1))/6_final.gds: $(call level_dir,$(1))/6_final.odb $(call block_gds,$(1)) flow/tools/gds.py
	$(KLAYOUT) -zz -r flow/tools/gds.py -rd source=$(call level_dir,$(1))/6_final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(call block_lefs,$(1))" \
	  -rd gds="$(KIT_GDS) $(call block_gds,$(1))" -rd out=$$@ \
	  > $(call level_dir,$(1))/logs/6_final.gds.log 2>&1 \
	  || { tail -n 20 $(call level_dir,$(1))/logs/6_final.gds.log; exit 1; }

$(short_$(1))-finish: $(call level_dir,$(1))/6_final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# Sign-off ECO of the top on its final database, and its GDS
db_fix := 7_fix
input_fix = $(call level_dir,$(1))/6_final.odb flow/stage/extract.tcl flow/$(1)/clock.tcl flow/stage/port_registers.tcl
$(eval $(call stage_rule,am_top,fix))

$(call level_dir,am_top)/7_fix.gds: $(call level_dir,am_top)/7_fix.odb $(call block_gds,am_top) flow/tools/gds.py
	$(KLAYOUT) -zz -r flow/tools/gds.py -rd source=$(call level_dir,am_top)/7_fix.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(call block_lefs,am_top)" \
	  -rd gds="$(KIT_GDS) $(call block_gds,am_top)" -rd out=$@ \
	  > $(call level_dir,am_top)/logs/7_fix.gds.log 2>&1 \
	  || { tail -n 20 $(call level_dir,am_top)/logs/7_fix.gds.log; exit 1; }

top-fix: $(call level_dir,am_top)/7_fix.gds

# Last setup misses of the sign-off ECO, by VT swaps that keep the wires
db_vt := 8_vt
input_vt = $(call level_dir,$(1))/7_fix.odb flow/stage/extract.tcl
$(eval $(call stage_rule,am_top,vt))

$(call level_dir,am_top)/8_vt.gds: $(call level_dir,am_top)/8_vt.odb $(call block_gds,am_top) flow/tools/gds.py
	$(KLAYOUT) -zz -r flow/tools/gds.py -rd source=$(call level_dir,am_top)/8_vt.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(call block_lefs,am_top)" \
	  -rd gds="$(KIT_GDS) $(call block_gds,am_top)" -rd out=$@ \
	  > $(call level_dir,am_top)/logs/8_vt.gds.log 2>&1 \
	  || { tail -n 20 $(call level_dir,am_top)/logs/8_vt.gds.log; exit 1; }

top-vt: $(call level_dir,am_top)/8_vt.gds

.PHONY: $(addprefix all-,$(STAGES))
$(foreach stage,$(STAGES),$(eval all-$(stage): $(foreach level,$(LEVELS),$(short_$(level))-$(stage))))

# Abstract of a partition: LEF, and Liberty written one corner a session
define abstract_rule
$(call level_dir,$(1))/stamps/abstract.md5: $(call level_dir,$(1))/$(ABSTRACT_STAGE).odb FORCE
	@flow/tools/stamp $$@ $(call level_dir,$(1))/$(ABSTRACT_STAGE).odb $(SYNTH_VIEWS) $(call sdc_func,$(1)) \
	  $(FLOW_TCL) flow/stage/abstract.tcl flow/stage/extract.tcl flow/tools/abstract_block.py flow/tools/view_tables.py flow/tools/tabled_view.tcl flow/$(1)/setup.tcl \
	  -- THREADS=$(call level_threads,$(1)) VARIANT=$(call level_variant,$(1)) VT_LIST="$(VT_LIST)" \
	  ABSTRACT_STAGE=$(ABSTRACT_STAGE)

# A routed database is extracted once, and the corners' sessions, which only
# read that SPEF, run side by side (R22 and R23 extracted it again in each
# corner's session, one after the other: 9.4 minutes for both partitions).
$(call abstract_files,$(1)) &: $(call level_dir,$(1))/stamps/abstract.md5
	@echo "$(1): abstract from $(ABSTRACT_STAGE)"
	mkdir -p $(call level_dir,$(1))/abstract $(call level_dir,$(1))/logs
	rm -f $(call level_dir,$(1))/abstract/$(1).spef
	case $(ABSTRACT_STAGE) in [5-9]_*) \
	  $(call session_env,$(1)) EXTRACT_DB=$(call level_dir,$(1))/$(ABSTRACT_STAGE).odb \
	    EXTRACT_SPEF=$(call level_dir,$(1))/abstract/$(1).spef.tmp \
	    $(OPENROAD) -no_init -no_splash -exit flow/stage/extract.tcl \
	    > $(call level_dir,$(1))/logs/abstract_extract.log 2>&1 \
	    || { tail -n 30 $(call level_dir,$(1))/logs/abstract_extract.log; exit 1; }; \
	  mv $(call level_dir,$(1))/abstract/$(1).spef.tmp $(call level_dir,$(1))/abstract/$(1).spef;; \
	esac
	pids=; for corner in slow fast; do \
	  $(call session_env,$(1)) CORNER=$$$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	    $(OPENROAD) -no_init -no_splash -exit flow/stage/abstract.tcl \
	    > $(call level_dir,$(1))/logs/abstract_$$$$corner.log 2>&1 & \
	  pids="$$$$pids $$$$!"; \
	done; \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	if [ $$$$failed = 1 ]; then \
	  for corner in slow fast; do tail -n 30 $(call level_dir,$(1))/logs/abstract_$$$$corner.log; done; exit 1; \
	fi

.PHONY: $(short_$(1))-abstract
$(short_$(1))-abstract: $(call level_dir,$(1))/abstract/$(1).lef
endef
abstract_files = $(addprefix $(call level_dir,$(1))/abstract/$(1),.lef _slow.lib _fast.lib)

$(foreach block,$(PARTITIONS),$(eval $(call abstract_rule,$(block))))

.PHONY: FORCE
FORCE:

# Final database of each level
# The top's is its sign-off ECO on the flow's last stage, with the VT swaps
# of its last setup misses.
final_stage = $(if $(filter am_top,$(1)),8_vt,6_final)

# Sign-off, hand-off and documents
# Included last, since their rules call the level folders defined above.
include flow/signoff.mk
include flow/handoff.mk
include flow/integration.mk
include flow/picture.mk
