# Checks run on every landing

CI_OUT := $(BUILD)/ci
CI_THREADS := 4
CI_LEVELS := am_slice am_converter am_top

.PHONY: ci ci-all ci-lock ci-bench ci-coverage ci-flow ci-early ci-own ci-reset-data

# The bench, coverage and flow chains are independent, so they run side by
# side, each on its own threads.
ci:
	$(MAKE) -j3 --output-sync=target ci-all

ci-all: ci-lock ci-bench ci-coverage ci-flow ci-early ci-own ci-reset-data

ci-lock:
	signoff lock

# Mutants are drawn at the top, whose bench tests every level
ci-bench:
	signoff run signoff/am_top.toml --only lock,design,bench,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/am_top.bench
	@for level in am_slice am_converter; do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(CI_THREADS) \
	    --out $(CI_OUT)/$$level.bench || exit 1; \
	done

# Line and branch coverage of each level's RTL under the benches
ci-coverage:
	@for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage -j $(CI_THREADS) \
	    --out $(CI_OUT)/$$level.coverage || exit 1; \
	done

# Slice through placement, the other levels through synthesis
ci-flow:
	$(MAKE) slice-place THREADS_am_slice=$(CI_THREADS)
	$(MAKE) $(BUILD)/am_converter/1_synth.v $(BUILD)/am_top/1_synth.v THREADS=$(CI_THREADS)

ci-early: ci-flow
	signoff run signoff/am_slice.toml --early $(BUILD)/am_slice/3_place.odb -j $(CI_THREADS)
	signoff run signoff/am_converter.toml --early $(BUILD)/am_converter/1_synth.v -j $(CI_THREADS)
	signoff run signoff/am_top.toml --early $(BUILD)/am_top/1_synth.v -j $(CI_THREADS)

# Own checks on the placed slice, then on damaged copies, where they must fail
ci-own: ci-flow
	LEVEL=am_slice ODB=$(BUILD)/am_slice/3_place.odb \
	  $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl
	$(PYTHON_EXE) checks/slvt_share.py $(BUILD)/am_slice/3_place.def
	@mkdir -p $(CI_OUT)/faults
	cp $(BUILD)/am_slice/3_place.odb $(CI_OUT)/faults/3_place.odb
	ODB=$(CI_OUT)/faults/3_place.odb $(OPENROAD) -no_init -no_splash -exit checks/faults/turn_bank.tcl
	! LEVEL=am_slice ODB=$(CI_OUT)/faults/3_place.odb \
	  $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl > $(CI_OUT)/faults/floorplan_targets.log 2>&1
	grep -q 'expected MY' $(CI_OUT)/faults/floorplan_targets.log
	sed -E 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(BUILD)/am_slice/3_place.def > $(CI_OUT)/faults/3_place.def
	! $(PYTHON_EXE) checks/slvt_share.py $(CI_OUT)/faults/3_place.def > $(CI_OUT)/faults/slvt_share.log 2>&1
	grep -q 'slvt_share: FAIL' $(CI_OUT)/faults/slvt_share.log
	@echo "ci: 2 own checks passed and 2 damaged copies failed as intended"

# Reset synchronizer outputs on the RTL, then on a copy whose AXI slave reads
# the core synchronizer directly, where the check must fail
ci-reset-data:
	$(PYTHON_EXE) checks/reset_data.py
	rm -rf $(CI_OUT)/reset_data
	mkdir -p $(CI_OUT)/reset_data
	cp -r rtl $(CI_OUT)/reset_data/rtl
	sed -i 's/assign core_up = slave_reset_n && slave_late_reset_n;/assign core_up = core_rst_sync_n;/' $(CI_OUT)/reset_data/rtl/am_top.sv
	grep -q 'assign core_up = core_rst_sync_n;' $(CI_OUT)/reset_data/rtl/am_top.sv
	! $(PYTHON_EXE) checks/reset_data.py $(CI_OUT)/reset_data/rtl > $(CI_OUT)/reset_data/reset_data.log 2>&1
	grep -q 'u_core_reset_sync.rst_sync_n -> .* of the other clock (axi_clk)' $(CI_OUT)/reset_data/reset_data.log
	@echo "ci: reset_data passed on the RTL and failed on the damaged copy as intended"
