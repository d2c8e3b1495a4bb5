ifndef CHECKS_MK
CHECKS_MK := 1
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/equiv.mk

# SIMULATION
CHECK_SIM = TMPDIR=/tmp $(SIM_FOUR_STATE) --seed 1 --threads 1 --build-threads 4
CHECK_SIM_GATES = -nospecify

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions,
# so renamed copies serve for them.
KIT_CELL_MODELS = $(CHECKS_PLATFORM_DIR)/verilog/stdcell
CHECK_CELLS = $(CHECKS_DIR)/cells
CHECK_SRAM_MODELS = $(wildcard $(PROJECT_DIR)/sim/*.v)

$(CHECK_CELLS)/done:
	rm -rf $(CHECK_CELLS)
	mkdir -p $(CHECK_CELLS)
	for model in $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$model); \
	  cp $$model $(CHECK_CELLS)/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CHECK_CELLS)/$$(echo $$name | sed s/RVT/LVT/); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(CHECK_CELLS)/$$(echo $$name | sed s/RVT/SLVT/); \
	done
	cp $(KIT_CELL_MODELS)/empty.v $(CHECK_CELLS)/
	ls $(CHECK_CELLS)/*.v > $(CHECK_CELLS)/cells.f
	touch $@

CHECK_NETLIST_MODELS = $(CHECK_SRAM_MODELS) -f $(CHECK_CELLS)/cells.f
CHECK_RTL_MODELS = $(CHECK_SRAM_MODELS) $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-selftest scan-shift scan-selftest

# RESET SIMULATION
# $(1) is the log, $(2) the design's files, $(3) options. The exit status goes beside the log.
define reset_run
	mkdir -p $(dir $(1))
	start=$$(date +%s); \
	$(CHECK_SIM) $(3) --top reset_tb $(PROJECT_DIR)/checks/reset_tb.v $(2) > $(1) 2>&1; echo $$? > $(1).status; \
	echo $$(( $$(date +%s) - start )) > $(1).seconds
endef

# A run passes when it exits 0 and its last RESET line is RESET PASS.
define reset_pass
	@status=$$(cat $(1).status); seconds=$$(cat $(1).seconds); \
	grep '^RESET unknown' $(1) | head -n 20; \
	if [ "$$status" = 0 ] && grep '^RESET ' $(1) | tail -n 1 | grep -qx 'RESET PASS'; then \
	  echo "$(2): pass in $$seconds s"; \
	else echo "$(2): FAIL, exit $$status after $$seconds s, see $(1)"; exit 1; fi
endef

RESET_NETLIST_INPUT = $(or $(NETLIST),$(CHECKS_SYNTH_NETLIST))

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	$(call reset_run,$(CHECKS_DIR)/reset/rtl.log,$(CHECK_RTL_MODELS) $(addprefix $(PROJECT_DIR)/,$(RTL_FILES)),)
	$(call reset_pass,$(CHECKS_DIR)/reset/rtl.log,reset-sim-rtl)

reset-sim-netlist: $(RESET_NETLIST_INPUT) $(CHECK_CELLS)/done
	$(call reset_run,$(CHECKS_DIR)/reset/netlist.log,$(RESET_NETLIST_INPUT) $(CHECK_NETLIST_MODELS),$(CHECK_SIM_GATES))
	$(call reset_pass,$(CHECKS_DIR)/reset/netlist.log,reset-sim-netlist ($(RESET_NETLIST_INPUT)))

# RESET SELF-TEST
# A copy of the RTL whose irq register has no reset, as RTL and synthesized, must show irq unknown.
RESET_SELFTEST = $(CHECKS_DIR)/reset-selftest

define reset_expect_failure
	@status=$$(cat $(1).status); \
	if [ "$$status" != 0 ] && grep -q '^RESET unknown irq ' $(1) && grep -qx 'RESET FAIL' $(1); then \
	  grep '^RESET unknown' $(1); echo "$(2): failed as expected"; \
	else echo "$(2): FAIL, exit $$status without irq unknown, see $(1)"; exit 1; fi
endef

reset-selftest: $(CHECK_CELLS)/done
	rm -rf $(RESET_SELFTEST)
	mkdir -p $(RESET_SELFTEST)/synth
	cp -r $(PROJECT_DIR)/rtl $(RESET_SELFTEST)/rtl
	patch -s -d $(RESET_SELFTEST) -p1 < $(PROJECT_DIR)/tests/cases/irq_no_reset.patch
	$(call reset_run,$(RESET_SELFTEST)/rtl.log,$(CHECK_RTL_MODELS) $(addprefix $(RESET_SELFTEST)/,$(RTL_FILES)),)
	$(call reset_expect_failure,$(RESET_SELFTEST)/rtl.log,reset-selftest RTL)
	cd $(RESET_SELFTEST) && $(SYNTHESIS) $(RESET_SELFTEST)/synth $(CHECKS_SDC) $(EQUIV_THREADS) $(RTL_FILES) \
	  > $(RESET_SELFTEST)/synth/synth.log 2>&1 || { tail -n 20 $(RESET_SELFTEST)/synth/synth.log; exit 1; }
	$(call reset_run,$(RESET_SELFTEST)/netlist.log,$(RESET_SELFTEST)/synth/$(CHECKS_TOP).v $(CHECK_NETLIST_MODELS),$(CHECK_SIM_GATES))
	$(call reset_expect_failure,$(RESET_SELFTEST)/netlist.log,reset-selftest netlist)

# SCAN SHIFT SIMULATION
# The chain count is the width of scan_in unless SCAN_CHECK_CHAINS is given, and every scan flop of
# the netlist must lie on one of the chains.
SCAN_CHAIN_LIMIT = 600
SCAN_NETLIST_INPUT = $(or $(NETLIST),$(PLACED_NETLIST))

# $(1) is the netlist, $(2) the log.
define scan_run
	mkdir -p $(dir $(2))
	@chains=$(SCAN_CHECK_CHAINS); \
	if [ -z "$$chains" ]; then \
	  width=$$(sed -n 's/^[[:space:]]*input[[:space:]]*\[\([0-9]*\):0\][[:space:]]*scan_in[[:space:]]*;.*/\1/p' $(1)); \
	  chains=$$(( $${width:--1} + 1 )); \
	fi; \
	flops=$$(grep -c '^[[:space:]]*SDFH' $(1)); \
	echo "scan shift of $(1): $$chains chains, $$flops scan flops"; \
	start=$$(date +%s); \
	$(CHECK_SIM) $(CHECK_SIM_GATES) --top scan_tb $(PROJECT_DIR)/checks/scan_tb.v $(1) $(CHECK_NETLIST_MODELS) \
	  +chains=$$chains +chain_limit=$(SCAN_CHAIN_LIMIT) +scan_flops=$$flops > $(2) 2>&1; echo $$? > $(2).status; \
	echo $$(( $$(date +%s) - start )) > $(2).seconds
endef

scan-shift: $(SCAN_NETLIST_INPUT) $(CHECK_CELLS)/done
	$(call scan_run,$(SCAN_NETLIST_INPUT),$(CHECKS_DIR)/scan/shift.log)
	@log=$(CHECKS_DIR)/scan/shift.log; status=$$(cat $$log.status); seconds=$$(cat $$log.seconds); \
	grep '^SCAN ' $$log | grep -v ' pass: ' ; \
	if [ "$$status" = 0 ] && grep '^SCAN ' $$log | tail -n 1 | grep -qx 'SCAN PASS'; then \
	  echo "scan-shift: pass in $$seconds s"; \
	else echo "scan-shift: FAIL, exit $$status after $$seconds s, see $$log"; exit 1; fi

# SCAN SELF-TEST
# The same netlist with one chain cut must fail on that chain.
scan-selftest: $(SCAN_NETLIST_INPUT) $(CHECK_CELLS)/done
	rm -rf $(CHECKS_DIR)/scan-selftest
	mkdir -p $(CHECKS_DIR)/scan-selftest
	tclsh $(PROJECT_DIR)/checks/break_chain.tcl $(SCAN_NETLIST_INPUT) $(CHECKS_DIR)/scan-selftest/netlist.v
	$(call scan_run,$(CHECKS_DIR)/scan-selftest/netlist.v,$(CHECKS_DIR)/scan-selftest/shift.log)
	@log=$(CHECKS_DIR)/scan-selftest/shift.log; status=$$(cat $$log.status); \
	if [ "$$status" != 0 ] && grep -q '^SCAN chain [0-9]* FAIL' $$log && grep -qx 'SCAN FAIL' $$log; then \
	  grep '^SCAN chain [0-9]* FAIL' $$log; echo "scan-selftest: the cut chain failed, as expected"; \
	else echo "scan-selftest: FAIL, exit $$status without a failed chain, see $$log"; exit 1; fi

endif
