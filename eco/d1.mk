# D1 RTL
# D1 is D0's RTL with eco/d1.patch applied to a copy.
D1_WORK ?= $(PROJECT_DIR)/build/d1
D1_RTL_DIR = $(D1_WORK)/rtl

.PHONY: d1-rtl
d1-rtl: $(D1_WORK)/rtl.done
$(D1_WORK)/rtl.done: $(D0_WORK)/rtl.done $(call source_stamp,$(D1_WORK)/stamps/rtl,$(PROJECT_DIR)/eco/d1.patch)
	rm -rf $(D1_RTL_DIR)
	mkdir -p $(D1_WORK)
	cp -r $(D0_RTL_DIR) $(D1_RTL_DIR)
	patch -p1 -s --no-backup-if-mismatch -d $(D1_WORK) < $(PROJECT_DIR)/eco/d1.patch
	touch $@

# D1 SYNTHESIS
# The flow's own synthesis step on the patched copy, with D0's settings, in a run folder of its own.
D1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design_d1.json"))["files"]))')
D1_THREADS ?= 4
D1_SETTINGS = $(D0_SETTINGS) FLOW_WORK=$(D1_WORK) RTL_FILES='$(D1_RTL_FILES)' SYNTH_THREADS=$(D1_THREADS) \
	LAYOUT_THREADS=$(D1_THREADS)

.PHONY: d1-synth
d1-synth: $(D1_WORK)/rtl.done
	$(MAKE) --no-print-directory synth $(D1_SETTINGS)

# D1 LAYOUT
# The change is made on D0's routed database. The flow's final step then writes the database, DEF, netlist
# and parasitics of D1 with D0's settings, and its GDS merge streams them out.
D1_FLOW = $(D1_WORK)/flow
D1_RESULTS = $(D1_FLOW)/results/asap7/urpf/base
D1_FLOW_SETTINGS = $(D0_SETTINGS) FLOW_WORK=$(D1_FLOW) LAYOUT_THREADS=$(D1_THREADS)
D1_ECO_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,eco_d1.tcl eco_report_d1.tcl final_layers.tcl report_stage.tcl)

.PHONY: d1-eco d1-gds d1-final-steps d1-gds-steps
d1-eco: $(D1_FLOW)/eco.done
$(D1_FLOW)/eco.done: LAYOUT_THREADS = $(D1_THREADS)
$(D1_FLOW)/eco.done: $(D0_RESULTS)/6_final.odb $(D0_RESULTS)/6_final.sdc $(D0_RESULTS)/6_final.spef \
		$(call source_stamp,$(D1_WORK)/stamps/eco,$(D1_ECO_SCRIPTS))
	rm -rf $(D1_FLOW)
	mkdir -p $(D1_RESULTS) $(D1_FLOW)/reports
	cp $(D0_FLOW)/core_area.mk $(D1_FLOW)/core_area.mk
	ECO_DB_IN=$(D0_RESULTS)/6_final.odb ECO_DB_OUT=$(D1_RESULTS)/6_1_fill.odb ECO_REPORT=$(D1_FLOW)/eco_report.txt \
	  ECO_DRC_REPORT=$(D1_FLOW)/reports/eco_drc.rpt ECO_REGISTERS=$(D1_FLOW)/eco_registers.txt \
	  ECO_CONGESTION_REPORT=$(D1_FLOW)/reports/eco_congestion.rpt ECO_GRT_DB=$(D1_FLOW)/eco_grt.odb \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/eco_d1.tcl > $(D1_FLOW)/eco.log 2>&1 || { tail -n 20 $(D1_FLOW)/eco.log; exit 1; }
	test -f $(D1_FLOW)/reports/eco_drc.rpt && test ! -s $(D1_FLOW)/reports/eco_drc.rpt \
	  || { echo "the router left violations, see $(D1_FLOW)/reports/eco_drc.rpt"; exit 1; }
	cp $(D0_RESULTS)/6_final.sdc $(D1_RESULTS)/6_1_fill.sdc
	cp $(D0_RESULTS)/6_final.sdc $(D1_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory d1-final-steps $(D1_FLOW_SETTINGS)
	$(call d1_timing,$(D0_RESULTS),$(D1_FLOW)/timing_d0.txt,D0)
	$(call d1_timing,$(D1_RESULTS),$(D1_FLOW)/timing_d1.txt,D1)
	cat $(D1_FLOW)/eco_report.txt
	cat $(D1_FLOW)/timing_d0.txt $(D1_FLOW)/timing_d1.txt
	touch $@

# $(1) results folder, $(2) report, $(3) label. The change's nets and D inputs at SS and FF, with the flow's
# parasitics of each layout.
define d1_timing
	ECO_TIMING_LABEL=$(3) ECO_TIMING_DB=$(1)/6_final.odb ECO_TIMING_SDC=$(1)/6_final.sdc ECO_TIMING_SPEF=$(1)/6_final.spef \
	  ECO_TIMING_TABLE=$(2) ECO_REGISTERS=$(D1_FLOW)/eco_registers.txt \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/eco_report_d1.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Run with D1's flow settings.
d1-final-steps:
	$(LAYOUT_FLOW) do-6_report
	$(call stage_report,6_final,6_final.sdc,extracted,final)

# The stage files of D1's run folder take names that the flow's own stages never use, since a sub-make that
# works in that folder also reads the flow's rules, and a shared name would start the whole flow there.
d1-gds: $(D1_FLOW)/layout.done
$(D1_FLOW)/layout.done: $(D1_FLOW)/eco.done
	$(MAKE) --no-print-directory d1-gds-steps $(D1_FLOW_SETTINGS)
	touch $@

d1-gds-steps:
	$(LAYOUT_FLOW) do-gds

# D1 EQUIVALENCE
# The routed D1 netlist against the patched RTL, register by register, by the job that proves A1, in a folder of
# its own and with D0's macros. The new registers are spare flops under their own names, so the change's register
# list tells the check which cell holds each. The checker refuses paths through a symbolic link, and build/ is
# one.
D1_CHECKS_DIR = $(shell realpath -m $(D1_WORK))/checks
D1_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design_d1.json"))["macros"]))')
D1_EQUIV = $(MAKE) --no-print-directory equiv-placed EQUIV_FROM_RESET=1 CHECKS_MACROS='$(D1_MACROS)' EQUIV_THREADS=$(D1_THREADS) \
	LAYOUT_THREADS=$(D1_THREADS) EQUIV_REGISTER_MAP=$(D1_FLOW)/eco_registers.txt PLACED_DEF=$(D1_RESULTS)/6_final.def

.PHONY: d1-equiv d1-equiv-selftest
d1-equiv: $(D1_WORK)/rtl.done $(D1_FLOW)/eco.done
	$(D1_EQUIV) RTL_FILES='$(D1_RTL_FILES)' CHECKS_DIR=$(D1_CHECKS_DIR) PLACED_NETLIST=$(D1_CHECKS_DIR)/final/urpf.v

# The same netlist against a copy of the patched RTL whose set-1 flag leaves out the mode term must be found
# different (exit 1). The job holds the AXI write channel on a write of CTRL with default_fail set, so that
# the search reaches the difference within about 60 frames of the resets. With these inputs free it needed a
# walk of 1,678 frames, which runs beside the search for a relation only where the checker has a thread to
# spare: 104 to 109 s on four threads, and no answer after 2,348 s on one (run r36).
D1_SELFTEST_RTL = build/d1/equiv-selftest-rtl
D1_SELFTEST_FILES = $(patsubst build/d1/rtl/%,$(D1_SELFTEST_RTL)/%,$(D1_RTL_FILES))
D1_SELFTEST_CTRL_WRITE = s_axi_awvalid=1 s_axi_wvalid=1 s_axi_bready=1 s_axi_wstrb[0]=1 s_axi_wdata[1]=1 \
	$(foreach bit,0 1 3 4 5 6 7 8 9 10 11,s_axi_awaddr[$(bit)]=0) s_axi_awaddr[2]=1

d1-equiv-selftest: $(D1_WORK)/rtl.done $(D1_FLOW)/eco.done
	rm -rf $(PROJECT_DIR)/$(D1_SELFTEST_RTL) $(D1_CHECKS_DIR)-selftest
	cp -r $(D1_RTL_DIR) $(PROJECT_DIR)/$(D1_SELFTEST_RTL)
	sed -i 's/read_default_route <= active & route/read_default_route <= route/' \
	  $(PROJECT_DIR)/$(D1_SELFTEST_RTL)/urpf_set_stage.v
	! cmp -s $(PROJECT_DIR)/$(D1_SELFTEST_RTL)/urpf_set_stage.v $(D1_RTL_DIR)/urpf_set_stage.v \
	  || { echo "d1-equiv-selftest: the set stage could not be changed"; exit 1; }
	if $(D1_EQUIV) RTL_FILES='$(D1_SELFTEST_FILES)' CHECKS_DIR=$(D1_CHECKS_DIR)-selftest \
	    PLACED_NETLIST=$(D1_CHECKS_DIR)-selftest/final/urpf.v EQUIV_HOLD='$(D1_SELFTEST_CTRL_WRITE)'; then \
	  echo "d1-equiv-selftest: D1's layout passed against a set-1 flag without the mode term"; exit 1; fi
	@status=$$(cat $(D1_CHECKS_DIR)-selftest/equiv-placed/status); seconds=$$(cat $(D1_CHECKS_DIR)-selftest/equiv-placed/seconds); \
	if [ "$$status" = 1 ]; then echo "d1-equiv-selftest: the set-1 flag without the mode term differs from D1's layout in $$seconds s, as expected"; \
	else echo "d1-equiv-selftest: FAIL, exit $$status where 1 was expected"; exit 1; fi

# LAYOUT XOR
# D1 may differ from D0 only from V1 up. The check must also reject a copy of D1 with one cell moved.
D1_XOR = $(PYTHON_EXE) $(PROJECT_DIR)/checks/layout_xor.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	--threads $(D1_THREADS)

.PHONY: d1-xor d1-xor-selftest
d1-xor: $(D1_FLOW)/layout.done
	$(D1_XOR) $(D0_RESULTS)/6_final.gds $(D1_RESULTS)/6_final.gds > $(D1_FLOW)/layout_xor.log 2>&1; \
	  status=$$?; cat $(D1_FLOW)/layout_xor.log; exit $$status

d1-xor-selftest: $(D1_FLOW)/layout.done
	mkdir -p $(D1_WORK)/xor-selftest
	$(PYTHON_EXE) $(PROJECT_DIR)/tests/cases/xor_cell_moved.py $(D1_RESULTS)/6_final.gds $(D1_WORK)/xor-selftest/moved.gds
	if $(D1_XOR) $(D1_RESULTS)/6_final.gds $(D1_WORK)/xor-selftest/moved.gds > $(D1_WORK)/xor-selftest/layout_xor.log 2>&1; then \
	  cat $(D1_WORK)/xor-selftest/layout_xor.log; echo "layout XOR passed a moved cell"; exit 1; fi
	grep -h '^base\|^LAYOUT' $(D1_WORK)/xor-selftest/layout_xor.log

# D1 SIGN-OFF
# The sign-off command on D1, with D0's routed layout as the start of its [frozen] table.
.PHONY: d1 d1-checks d1-signoff d1-signoff-run
d1: d1-synth d1-gds

d1-checks: d1-equiv d1-equiv-selftest d1-xor d1-xor-selftest

d1-signoff: d1
	signoff run signoff/urpf_d1.toml -j $(D1_THREADS) --out $(D1_WORK)/signoff

d1-signoff-run: d1
	signoff run signoff/urpf_d1.toml

# D1 OWN CHECKS
# The checks of what sign-off does not measure, on D1's layout and in D1's folders: the tree as D0 built it, the
# spares used and left and the utilization, the reset of the new bits through their D inputs, the chains through
# the rewired spare flops, and views whose abstract must equal D0's.
D1_OWN_CHECKS = $(D1_WORK)/checks-own
D1_VIEWS_DIR = $(PROJECT_DIR)/build/views-d1

.PHONY: d1-clock-tree d1-final-check d1-reset-sim d1-scan-shift d1-views
d1-clock-tree: d1-gds
	$(MAKE) --no-print-directory clock-tree-check $(D1_FLOW_SETTINGS) CLOCK_TREE_STAGE=finish \
	  CLOCK_TREE_LAYOUT=$(D1_FLOW)/layout.done

d1-final-check: d1-gds
	$(MAKE) --no-print-directory final-check $(D1_FLOW_SETTINGS) FINAL_ECO_MARGIN=0

d1-reset-sim: d1-gds
	$(MAKE) --no-print-directory reset-sim-rtl reset-sim-netlist RTL_FILES='$(D1_RTL_FILES)' \
	  NETLIST=$(D1_RESULTS)/6_final.v CHECKS_DIR=$(D1_OWN_CHECKS)

d1-scan-shift: d1-gds
	$(MAKE) --no-print-directory scan-shift NETLIST=$(D1_RESULTS)/6_final.v CHECKS_DIR=$(D1_OWN_CHECKS)

d1-views: d1-gds d0-views
	$(MAKE) --no-print-directory views A1_VIEWS_ONLY=1 FLOW_RESULTS=$(D1_RESULTS) VIEWS_DIR=$(D1_VIEWS_DIR) \
	  VIEWS_LAYOUT=$(D1_FLOW)/layout.done
	cmp $(D0_VIEWS_DIR)/urpf.lef $(D1_VIEWS_DIR)/urpf.lef && echo "d1-views: the D1 abstract equals D0's"

# DROP AT THE OTHER BUMP ALIGNMENTS
# D1 keeps D0's grid, so its feed files come from D0's floorplan as in d0-ir-alignments: the other three
# alignments and the four moves, each with its own feed file and run folder, on D1's layout and workload.
D1_IR_OUT = build/d1

.PHONY: d1-ir-alignments
d1-ir-alignments: d1-gds
	mkdir -p $(D1_WORK)/bumps
	@for alignment in $(D0_ALIGNMENTS); do \
	  $(D0_MAKE) bumps BUMP_OFFSET_X=$${alignment%_*} BUMP_OFFSET_Y=$${alignment#*_} \
	    BUMP_TOML=$(D1_WORK)/bumps/$$alignment.toml BUMP_LOG=$(D1_WORK)/bumps/$$alignment.log || exit 1; \
	done
	$(D0_MAKE) bumps BUMP_TOML=$(D1_WORK)/bumps/0_0.toml BUMP_LOG=$(D1_WORK)/bumps/0_0.log
	cmp $(D1_WORK)/bumps/0_0.toml $(PROJECT_DIR)/signoff/urpf_d0_bumps.toml && echo "d1-ir-alignments: D0's grid gives the committed feed file"
	@for alignment in $(D0_ALIGNMENTS); do \
	  signoff run signoff/urpf_d1.toml --only power,ir -j 2 -D bumps=$(D1_IR_OUT)/bumps/$$alignment.toml \
	    --out $(D1_IR_OUT)/ir-$$alignment > $(D1_WORK)/ir-$$alignment.log 2>&1 & \
	done; wait
	@failed=0; for alignment in $(D0_ALIGNMENTS); do \
	  python3 -c 'import json, sys; checks = json.load(open(sys.argv[2]))["checks"]; \
	    [print("alignment", sys.argv[1], item["name"], item["status"], item["text"]) for item in checks["ir"]["items"]]; \
	    sys.exit(checks["ir"]["status"] != "pass")' $$alignment $(D1_IR_OUT)/ir-$$alignment/report.json || failed=1; \
	done; test $$failed -eq 0

# READINESS OF D0
# Read on D0's routed layout before the change: slack at the D inputs that D1 feeds, the spare clusters within
# reach, global route's usage over them (the congestion map of D0's global route), and the split of the signed-off
# tree's insertion into the plan's segments. Timing takes sign-off's parasitics of D0, so these run after D0's
# sign-off.
D1_READY = $(D1_WORK)/readiness
D0_SIGNOFF_SPEF = $(PROJECT_DIR)/build/signoff/urpf_d0/parasitics

.PHONY: d1-readiness d0-clock-segments d0-overflow-trial
d1-readiness: d0-gds
	$(MAKE) --no-print-directory congestion-map $(D0_SETTINGS) CONGESTION_DIR=$(D1_READY)/congestion > /dev/null
	READINESS_DEF=$(D0_RESULTS)/6_final.def READINESS_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	  READINESS_SS_SPEF=$(D0_SIGNOFF_SPEF)/SS.spef READINESS_FF_SPEF=$(D0_SIGNOFF_SPEF)/FF.spef \
	  READINESS_GCELLS=$(D1_READY)/congestion/gcells.csv READINESS_TABLE=$(D1_READY)/readiness.txt FLOW_HOME=$(FLOW_HOME) \
	  $(TIMING_SCRIPT) $(PROJECT_DIR)/flow/d1_readiness.tcl > $(D1_READY)/readiness.log 2>&1 \
	  || { grep -h '^ERROR' $(D1_READY)/readiness.log || tail -n 5 $(D1_READY)/readiness.log; exit 1; }
	cat $(D1_READY)/readiness.txt

d0-clock-segments: d0-gds
	mkdir -p $(D1_READY)
	SEGMENTS_DEF=$(D0_RESULTS)/6_final.def SEGMENTS_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	  SEGMENTS_SPEF=$(D0_SIGNOFF_SPEF)/SS.spef SEGMENTS_TABLE=$(D1_READY)/clock_segments.txt FLOW_HOME=$(FLOW_HOME) \
	  $(TIMING_SCRIPT) $(PROJECT_DIR)/flow/clock_segments.tcl > $(D1_READY)/clock_segments.log 2>&1 \
	  || { grep -h '^ERROR' $(D1_READY)/clock_segments.log || tail -n 5 $(D1_READY)/clock_segments.log; exit 1; }
	cat $(D1_READY)/clock_segments.txt

# Global route of D0's tree database again, on a copy, stopped after three extra iterations and run to the end:
# the edges over capacity before the last iteration, and none after it.
d0-overflow-trial: LAYOUT_THREADS = $(D1_THREADS)
d0-overflow-trial: d0-gds
	mkdir -p $(D1_READY)/grt
	cp $(D0_RESULTS)/4_cts.odb $(D1_READY)/grt/4_cts.odb
	@for iterations in 3 30; do \
	  TRIAL_DB=$(D1_READY)/grt/4_cts.odb TRIAL_SDC=$(D0_RESULTS)/4_cts.sdc TRIAL_LAYER_RC=$(D0_LAYER_RC) \
	    TRIAL_ITERATIONS=$$iterations TRIAL_DIR=$(D1_READY)/grt/iterations_$$iterations FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/global_route_trial.tcl > $(D1_READY)/grt/iterations_$$iterations.log 2>&1 \
	    || { tail -n 5 $(D1_READY)/grt/iterations_$$iterations.log; exit 1; }; \
	  grep -h '^global route trial' $(D1_READY)/grt/iterations_$$iterations.log || exit 1; \
	done

# A copy of D1's RTL whose default_fail has no reset must fail the reset simulation on its CTRL read.
D1_RESET_SELFTEST = $(D1_OWN_CHECKS)/reset-selftest

.PHONY: d1-reset-selftest
d1-reset-selftest: $(D1_WORK)/rtl.done
	rm -rf $(D1_RESET_SELFTEST)
	mkdir -p $(D1_RESET_SELFTEST)
	cp -r $(D1_RTL_DIR) $(D1_RESET_SELFTEST)/rtl
	sed -i '/default_fail_q   <= 1.b0;/d' $(D1_RESET_SELFTEST)/rtl/urpf_regfile.v
	! cmp -s $(D1_RESET_SELFTEST)/rtl/urpf_regfile.v $(D1_RTL_DIR)/urpf_regfile.v \
	  || { echo "d1-reset-selftest: the register file could not be changed"; exit 1; }
	$(call reset_run,$(D1_RESET_SELFTEST)/rtl.log,$(CHECK_RTL_MODELS) \
	  $(patsubst build/d1/rtl/%,$(D1_RESET_SELFTEST)/rtl/%,$(D1_RTL_FILES)),)
	@status=$$(cat $(D1_RESET_SELFTEST)/rtl.log.status); \
	if [ "$$status" != 0 ] && grep -q '^RESET CTRL reads .*[xX]' $(D1_RESET_SELFTEST)/rtl.log \
	    && grep -qx 'RESET FAIL' $(D1_RESET_SELFTEST)/rtl.log; then \
	  grep '^RESET CTRL\|^RESET unknown' $(D1_RESET_SELFTEST)/rtl.log; echo "d1-reset-selftest: failed as expected"; \
	else echo "d1-reset-selftest: FAIL, exit $$status without an unknown CTRL read, see $(D1_RESET_SELFTEST)/rtl.log"; exit 1; fi
