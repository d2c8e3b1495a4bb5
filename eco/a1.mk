# A1 RTL
# A1 is A0's RTL with eco/a1.patch applied to a copy.
A1_WORK ?= $(PROJECT_DIR)/build/a1
A1_RTL_DIR = $(A1_WORK)/rtl

.PHONY: a1-rtl
a1-rtl: $(A1_WORK)/rtl.done
$(A1_WORK)/rtl.done: $(call source_stamp,$(A1_WORK)/stamps/rtl,$(PROJECT_DIR)/eco/a1.patch $(wildcard $(PROJECT_DIR)/rtl/*.v))
	rm -rf $(A1_RTL_DIR)
	mkdir -p $(A1_WORK)
	cp -r $(PROJECT_DIR)/rtl $(A1_RTL_DIR)
	patch -p1 -s --no-backup-if-mismatch -d $(A1_WORK) < $(PROJECT_DIR)/eco/a1.patch
	touch $@

# A1 SYNTHESIS
# The flow's own synthesis step on the patched copy, in a run folder of its own.
A1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design_a1.json"))["files"]))')
A1_THREADS ?= 4

.PHONY: a1-synth
a1-synth: $(A1_WORK)/rtl.done
	$(MAKE) --no-print-directory synth FLOW_WORK=$(A1_WORK) RTL_FILES='$(A1_RTL_FILES)' \
	  SYNTH_THREADS=$(A1_THREADS) LAYOUT_THREADS=$(A1_THREADS)

# A1 LAYOUT
# The change is made on A0's routed database, taken from A0_WORK (the flow's own
# run folder unless given). The flow's final step then writes the database, DEF,
# netlist and parasitics of A1, and its GDS merge streams them out.
A0_WORK ?= $(FLOW_WORK)
A0_RESULTS = $(A0_WORK)/results/asap7/urpf/base
A1_FLOW = $(A1_WORK)/flow
A1_RESULTS = $(A1_FLOW)/results/asap7/urpf/base
A1_ECO_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,eco_a1.tcl eco_report.tcl final_layers.tcl report_stage.tcl)

.PHONY: a1-eco a1-gds a1-final-steps a1-gds-steps
a1-eco: $(A1_FLOW)/eco.done
$(A1_FLOW)/eco.done: LAYOUT_THREADS = $(A1_THREADS)
$(A1_FLOW)/eco.done: $(A0_RESULTS)/6_final.odb $(A0_RESULTS)/6_final.sdc $(A0_RESULTS)/6_final.spef \
		$(call source_stamp,$(A1_WORK)/stamps/eco,$(A1_ECO_SCRIPTS))
	rm -rf $(A1_FLOW)
	mkdir -p $(A1_RESULTS) $(A1_FLOW)/reports
	cp $(A0_WORK)/core_area.mk $(A1_FLOW)/core_area.mk
	ECO_DB_IN=$(A0_RESULTS)/6_final.odb ECO_DB_OUT=$(A1_RESULTS)/6_1_fill.odb ECO_REPORT=$(A1_FLOW)/eco_report.txt \
	  ECO_DRC_REPORT=$(A1_FLOW)/reports/eco_drc.rpt ECO_REGISTERS=$(A1_FLOW)/eco_registers.txt \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/eco_a1.tcl > $(A1_FLOW)/eco.log 2>&1 || { tail -n 20 $(A1_FLOW)/eco.log; exit 1; }
	test -f $(A1_FLOW)/reports/eco_drc.rpt && test ! -s $(A1_FLOW)/reports/eco_drc.rpt \
	  || { echo "the router left violations, see $(A1_FLOW)/reports/eco_drc.rpt"; exit 1; }
	cp $(A0_RESULTS)/6_final.sdc $(A1_RESULTS)/6_1_fill.sdc
	cp $(A0_RESULTS)/6_final.sdc $(A1_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory a1-final-steps FLOW_WORK=$(A1_FLOW) A0_WORK=$(A0_WORK) LAYOUT_THREADS=$(A1_THREADS)
	$(call a1_timing,$(A0_RESULTS),$(A1_FLOW)/timing_a0.txt)
	$(call a1_timing,$(A1_RESULTS),$(A1_FLOW)/timing_a1.txt)
	cat $(A1_FLOW)/eco_report.txt
	cat $(A1_FLOW)/timing_a0.txt $(A1_FLOW)/timing_a1.txt
	touch $@

# $(1) results folder, $(2) report
define a1_timing
	ECO_TIMING_DB=$(1)/6_final.odb ECO_TIMING_SDC=$(1)/6_final.sdc ECO_TIMING_SPEF=$(1)/6_final.spef ECO_TIMING_TABLE=$(2) \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/eco_report.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Run with FLOW_WORK set to the A1 run folder.
a1-final-steps:
	$(LAYOUT_FLOW) do-6_report
	$(call stage_report,6_final,6_final.sdc,extracted,final)

a1-gds: $(A1_FLOW)/gds.done
$(A1_FLOW)/gds.done: $(A1_FLOW)/eco.done
	$(MAKE) --no-print-directory a1-gds-steps FLOW_WORK=$(A1_FLOW) A0_WORK=$(A0_WORK) LAYOUT_THREADS=$(A1_THREADS)
	touch $@

a1-gds-steps:
	$(LAYOUT_FLOW) do-gds

# A1 EQUIVALENCE
# The routed A1 netlist against the patched RTL, by the same job that proves A0's placed netlist, in a
# folder of its own. The flag register is a spare flop under its own name, so the ECO's register list
# tells the check which cell holds it. The checker refuses paths through a symbolic link, and build/ is one.
A1_CHECKS_DIR = $(shell realpath -m $(A1_WORK))/checks

.PHONY: a1-equiv a1-equiv-selftest
A1_EQUIV = $(MAKE) --no-print-directory equiv-placed RTL_FILES='$(A1_RTL_FILES)' EQUIV_THREADS=$(A1_THREADS) \
	LAYOUT_THREADS=$(A1_THREADS) EQUIV_REGISTER_MAP=$(A1_FLOW)/eco_registers.txt

a1-equiv: $(A1_WORK)/rtl.done $(A1_FLOW)/eco.done
	$(A1_EQUIV) CHECKS_DIR=$(A1_CHECKS_DIR) PLACED_DEF=$(A1_RESULTS)/6_final.def PLACED_NETLIST=$(A1_CHECKS_DIR)/final/urpf.v

# A0's layout, without the change, must be found different from the A1 RTL (exit 1).
a1-equiv-selftest: $(A1_WORK)/rtl.done $(A1_FLOW)/eco.done
	if $(A1_EQUIV) CHECKS_DIR=$(A1_CHECKS_DIR)-selftest PLACED_DEF=$(A0_RESULTS)/6_final.def \
	    PLACED_NETLIST=$(A1_CHECKS_DIR)-selftest/final/urpf.v; then \
	  echo "a1-equiv-selftest: A0's layout passed as A1"; exit 1; fi
	@status=$$(cat $(A1_CHECKS_DIR)-selftest/equiv-placed/status); \
	if [ "$$status" = 1 ]; then echo "a1-equiv-selftest: A0's layout differs from the A1 RTL, as expected"; \
	else echo "a1-equiv-selftest: FAIL, exit $$status where 1 was expected"; exit 1; fi

# LAYOUT XOR
# A1 may differ from A0 only from V1 up. The check must also reject a copy of A1 with one cell moved.
PYTHON_EXE ?= python3
A1_XOR = $(PYTHON_EXE) $(PROJECT_DIR)/checks/layout_xor.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	--threads $(A1_THREADS)

.PHONY: a1-xor a1-xor-selftest
a1-xor: $(A1_FLOW)/gds.done
	$(A1_XOR) $(A0_RESULTS)/6_final.gds $(A1_RESULTS)/6_final.gds > $(A1_FLOW)/layout_xor.log 2>&1; \
	  status=$$?; cat $(A1_FLOW)/layout_xor.log; exit $$status

a1-xor-selftest: $(A1_FLOW)/gds.done
	mkdir -p $(A1_WORK)/xor-selftest
	$(PYTHON_EXE) $(PROJECT_DIR)/tests/cases/xor_cell_moved.py $(A1_RESULTS)/6_final.gds $(A1_WORK)/xor-selftest/moved.gds
	if $(A1_XOR) $(A1_RESULTS)/6_final.gds $(A1_WORK)/xor-selftest/moved.gds > $(A1_WORK)/xor-selftest/layout_xor.log 2>&1; then \
	  cat $(A1_WORK)/xor-selftest/layout_xor.log; echo "layout XOR passed a moved cell"; exit 1; fi
	grep -h '^base\|^LAYOUT' $(A1_WORK)/xor-selftest/layout_xor.log

# A1 SIGN-OFF
# The sign-off command on A1, with A0's layout as the start of its [frozen] table.
.PHONY: a1 a1-checks a1-signoff
a1: a1-synth a1-gds

a1-checks: a1-equiv a1-equiv-selftest a1-xor a1-xor-selftest

a1-signoff: a1
	signoff run signoff/urpf_a1.toml -j $(A1_THREADS) -D a0=$(A0_WORK) -D a1=$(A1_WORK) --out $(A1_WORK)/signoff
