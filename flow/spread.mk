# SRAM CORNER SPREAD
# The macros have a typical view only. Each final layout is timed at SS for setup and at FF for hold, with
# sign-off's parasitics, first as the constraints derate the macros and then with the macros scaled to the kit's
# own corner spread (flow/report_sram_spread.tcl). The first figure must equal sign-off's worst slack within
# SPREAD_TOLERANCE ps. The jobs read sign-off's parasitics, so they run after each layout's sign-off.
SPREAD_DIR ?= $(PROJECT_DIR)/build/sram-spread
SPREAD_THREADS ?= 4
SPREAD_PARALLEL ?= 3
SPREAD_TOLERANCE ?= 1
SPREAD_LAYOUTS = a0:urpf a1:urpf_a1 b0:urpf_b0 c0:urpf_c0 d0:urpf_d0 d1:urpf_d1
SPREAD_DEF_a0 = $(FLOW_RESULTS)/6_final.def
SPREAD_DEF_a1 = $(A1_FINAL)/6_final.def
SPREAD_DEF_b0 = $(B0_RESULTS)/6_final.def
SPREAD_DEF_c0 = $(C0_RESULTS)/6_final.def
SPREAD_DEF_d0 = $(D0_RESULTS)/6_final.def
SPREAD_DEF_d1 = $(D1_FLOW)/results/asap7/urpf/base/6_final.def
SPREAD_FUNC_SDC = constraints/func.sdc
SPREAD_FUNC_SDC_b0 = constraints/b0/func.sdc
SPREAD_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff
spread_name = $(firstword $(subst :, ,$(1)))
SPREAD_REPORTS = $(foreach layout,$(SPREAD_LAYOUTS),$(foreach mode,func shift,$(foreach corner,SS FF, \
	$(SPREAD_DIR)/$(call spread_name,$(layout))_$(mode)_$(corner).txt)))
spread_part = $(word $(1),$(subst _, ,$(2)))
SPREAD_SCALES = $$(sed -n 's/^kit-spread: .* up to \([0-9.]*\) and at FF down to \([0-9.]*\) times typical$$/SPREAD_SLOW=\1 SPREAD_FAST=\2/p' \
	$(SPREAD_DIR)/kit_spread.txt)

.PHONY: sram-spread sram-spread-reports sram-spread-selftest

sram-spread:
	rm -rf $(SPREAD_DIR)
	mkdir -p $(SPREAD_DIR)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(PROJECT_DIR)/flow/kit_spread.py > $(SPREAD_DIR)/kit_spread.txt
	cat $(SPREAD_DIR)/kit_spread.txt
	$(MAKE) --no-print-directory -j $(SPREAD_PARALLEL) sram-spread-reports
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/spread_table.py $(SPREAD_DIR) $(SPREAD_SPEF_DIR) $(SPREAD_TOLERANCE) $(SPREAD_LAYOUTS)

sram-spread-reports: $(SPREAD_REPORTS)

$(SPREAD_DIR)/%.txt: LAYOUT_THREADS = $(SPREAD_THREADS)
$(SPREAD_DIR)/%.txt:
	@mkdir -p $(SPREAD_DIR)
	@mode=$(call spread_part,2,$*); corner=$(call spread_part,3,$*); \
	sdc=$(or $(SPREAD_FUNC_SDC_$(call spread_part,1,$*)),$(SPREAD_FUNC_SDC)); \
	[ $$mode = shift ] && sdc=constraints/shift.sdc; \
	signoff_name=$(lastword $(subst :, ,$(filter $(call spread_part,1,$*):%,$(SPREAD_LAYOUTS)))); \
	cd $(SPREAD_DIR) && env $(SPREAD_SCALES) FLOW_HOME=$(FLOW_HOME) SPREAD_DB=$(SPREAD_DEF_$(call spread_part,1,$*)) \
	  SPREAD_SDC=$(PROJECT_DIR)/$$sdc SPREAD_SPEF=$(SPREAD_SPEF_DIR)/$$signoff_name/parasitics/$$corner.spef \
	  SPREAD_CORNER=$$corner $(TIMING_SCRIPT) $(PROJECT_DIR)/flow/report_sram_spread.tcl > $@.log 2>&1 \
	  || { grep -h 'SPREAD REPORT FAIL' $@.log || tail -n 5 $@.log; exit 1; }
	@grep -q '^SPREAD REPORT DONE' $@.log || { tail -n 5 $@.log; exit 1; }
	@mv $@.log $@
	@echo "sram-spread: $* done"

# A0's layout timed with B0's constraints must differ from sign-off's figure and fail.
sram-spread-selftest: LAYOUT_THREADS = $(SPREAD_THREADS)
sram-spread-selftest:
	rm -rf $(SPREAD_DIR)-selftest
	mkdir -p $(SPREAD_DIR)-selftest
	cd $(SPREAD_DIR)-selftest && env $(SPREAD_SCALES) FLOW_HOME=$(FLOW_HOME) SPREAD_DB=$(SPREAD_DEF_a0) SPREAD_SDC=$(PROJECT_DIR)/$(SPREAD_FUNC_SDC_b0) \
	  SPREAD_SPEF=$(SPREAD_SPEF_DIR)/urpf/parasitics/SS.spef SPREAD_CORNER=SS \
	  $(TIMING_SCRIPT) $(PROJECT_DIR)/flow/report_sram_spread.tcl > a0_func_SS.txt 2>&1
	cp $(SPREAD_DIR)/a0_func_FF.txt $(SPREAD_DIR)/a0_shift_SS.txt $(SPREAD_DIR)/a0_shift_FF.txt $(SPREAD_DIR)-selftest/
	if $(PYTHON_EXE) $(PROJECT_DIR)/flow/spread_table.py $(SPREAD_DIR)-selftest $(SPREAD_SPEF_DIR) $(SPREAD_TOLERANCE) \
	  a0:urpf > $(SPREAD_DIR)-selftest/table.txt; then echo "sram-spread passed a bad input"; exit 1; fi
	grep 'typical-view slack differs' $(SPREAD_DIR)-selftest/table.txt
