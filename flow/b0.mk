# B0
# B0 is A1's function (A0's RTL with eco/a1.patch) as a new base layout at the 1.2 GHz grade. Its RTL is the
# A1 copy with the modules in rtl_b0/ put in place of A1's; its flow runs the project's scripts with B0's
# settings (flow/config_b0.mk) in a run folder of its own.
B0_WORK ?= $(PROJECT_DIR)/build/b0
B0_RTL_DIR = $(B0_WORK)/rtl
B0_RTL_OVERLAY = $(wildcard $(PROJECT_DIR)/rtl_b0/*.v)

.PHONY: b0-rtl
b0-rtl: $(B0_WORK)/rtl.done
$(B0_WORK)/rtl.done: $(A1_WORK)/rtl.done $(call source_stamp,$(B0_WORK)/stamps/rtl,$(B0_RTL_OVERLAY))
	rm -rf $(B0_RTL_DIR)
	mkdir -p $(B0_WORK)
	cp -r $(A1_RTL_DIR) $(B0_RTL_DIR)
	$(if $(B0_RTL_OVERLAY),cp $(B0_RTL_OVERLAY) $(B0_RTL_DIR)/)
	touch $@

# B0 LAYOUT
# A0's core (and with it A0's die), so that B0 takes A0's place on the chip.
B0_FLOW = $(B0_WORK)/flow
B0_RESULTS = $(B0_FLOW)/results/asap7/urpf/base
B0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design_b0.json"))["files"]))')
B0_THREADS ?= 4
B0_CORE_SIZE = 261.36 187.92
B0_SETTINGS = FLOW_WORK=$(B0_FLOW) FLOW_CONFIG=$(PROJECT_DIR)/flow/config_b0.mk \
	FLOW_SDC=$(PROJECT_DIR)/constraints/b0/func.sdc RTL_FILES='$(B0_RTL_FILES)' CORE_SIZE='$(B0_CORE_SIZE)' \
	SYNTH_THREADS=$(B0_THREADS) LAYOUT_THREADS=$(B0_THREADS)
B0_MAKE = $(MAKE) --no-print-directory $(B0_SETTINGS)

.PHONY: b0-synth b0-place b0-cts b0-grt b0-route b0-gds
b0-synth b0-place b0-cts b0-grt b0-route b0-gds: b0-%: $(B0_WORK)/rtl.done
	$(B0_MAKE) $*

# WORST SETUP ENDPOINTS
# B0's layout with B0's constraints, at SS, with sign-off's parasitics once there are some (B0_SETUP_SPEF).
B0_SETUP_SPEF ?= $(PROJECT_DIR)/build/signoff/urpf_b0/parasitics/SS.spef
B0_SETUP_OUT ?= $(B0_FLOW)/setup_report.txt

.PHONY: b0-setup-report
b0-setup-report: LAYOUT_THREADS = 4
b0-setup-report:
	FLOW_HOME=$(FLOW_HOME) SETUP_DB=$(B0_RESULTS)/6_final.def SETUP_SDC=$(PROJECT_DIR)/constraints/b0/func.sdc \
	  SETUP_SPEF=$(B0_SETUP_SPEF) SETUP_COUNT=20 SETUP_PROJECT=none \
	  $(TIMING_SCRIPT) $(PROJECT_DIR)/flow/report_setup.tcl > $(B0_SETUP_OUT) 2>&1 \
	  || { grep -h 'SETUP REPORT FAIL' $(B0_SETUP_OUT) || tail -n 5 $(B0_SETUP_OUT); exit 1; }
	tail -n 1 $(B0_SETUP_OUT) | grep -q '^SETUP REPORT DONE'
	sed -n '/^constraints /,/^SETUP REPORT/p' $(B0_SETUP_OUT)

# DROP AT THE OTHER BUMP ALIGNMENTS
# The chip may place the block at any of four alignments to its bump array (integration notes). Sign-off
# takes the origin, whose feed file is A0's since the grid is the same; the other three are analysed here,
# each with its own feed file and run folder.
B0_ALIGNMENTS = 50_0 0_50 50_50

.PHONY: b0-ir-alignments
b0-ir-alignments: b0-gds
	mkdir -p $(B0_WORK)/bumps
	@for alignment in $(B0_ALIGNMENTS); do \
	  $(B0_MAKE) bumps BUMP_OFFSET_X=$${alignment%_*} BUMP_OFFSET_Y=$${alignment#*_} \
	    BUMP_TOML=$(B0_WORK)/bumps/$$alignment.toml BUMP_LOG=$(B0_WORK)/bumps/$$alignment.log || exit 1; \
	done
	$(B0_MAKE) bumps BUMP_TOML=$(B0_WORK)/bumps/0_0.toml BUMP_LOG=$(B0_WORK)/bumps/0_0.log
	cmp $(B0_WORK)/bumps/0_0.toml $(PROJECT_DIR)/signoff/urpf_bumps.toml && echo "b0-ir-alignments: B0's grid gives A0's feed points"
	@for alignment in $(B0_ALIGNMENTS); do \
	  signoff run signoff/urpf_b0.toml --only power,ir -j 2 -D bumps=build/b0/bumps/$$alignment.toml \
	    --out build/b0/ir-$$alignment > $(B0_WORK)/ir-$$alignment.log 2>&1 & \
	done; wait
	@failed=0; for alignment in $(B0_ALIGNMENTS); do \
	  python3 -c 'import json, sys; checks = json.load(open(sys.argv[2]))["checks"]; \
	    [print("alignment", sys.argv[1], item["name"], item["status"], item["text"]) for item in checks["ir"]["items"]]; \
	    sys.exit(checks["ir"]["status"] != "pass")' $$alignment build/b0/ir-$$alignment/report.json || failed=1; \
	done; test $$failed -eq 0

# B0 VIEWS
# The same views and view check as A0's, in a folder of their own. B0's abstract must be A0's, so that B0
# drops into A0's place.
B0_VIEWS_DIR = $(PROJECT_DIR)/build/views-b0

.PHONY: b0-views
b0-views: b0-gds $(VIEWS_DIR)/urpf.lef
	$(MAKE) --no-print-directory views A1_VIEWS_ONLY=1 FLOW_RESULTS=$(B0_RESULTS) VIEWS_DIR=$(B0_VIEWS_DIR) \
	  VIEWS_LAYOUT=$(B0_FLOW)/gds.done FLOW_SDC=$(PROJECT_DIR)/constraints/b0/func.sdc \
	  VIEWS_MODE_SDC_func=$(PROJECT_DIR)/constraints/b0/func.sdc
	cmp $(VIEWS_DIR)/urpf.lef $(B0_VIEWS_DIR)/urpf.lef && echo "b0-views: the B0 abstract equals A0's"

# B0 OWN CHECKS
# The checks of what sign-off does not measure, as for A0, on B0's layout and in B0's folders. B0 already holds
# the A1 function, so the setup kept for the A1 change is left out of its final check.
B0_OWN_CHECKS = $(B0_WORK)/checks-own
B0_CHECK_SETTINGS = $(B0_SETTINGS)

.PHONY: b0-signoff-run b0-floorplan-check b0-clock-tree b0-final-check b0-final-check-selftest b0-reset-sim \
	b0-scan-shift b0-hold-report
b0-signoff-run: b0-gds
	signoff run signoff/urpf_b0.toml

b0-floorplan-check: b0-place
	$(MAKE) --no-print-directory floorplan-check $(B0_CHECK_SETTINGS)

b0-clock-tree: b0-gds
	$(MAKE) --no-print-directory clock-tree-check $(B0_CHECK_SETTINGS) CLOCK_TREE_STAGE=finish

b0-final-check: b0-gds
	$(MAKE) --no-print-directory final-check $(B0_CHECK_SETTINGS) FINAL_ECO_MARGIN=0

b0-final-check-selftest: b0-gds
	$(MAKE) --no-print-directory final-check-selftest $(B0_CHECK_SETTINGS) FINAL_ECO_MARGIN=0

b0-reset-sim: b0-gds
	$(MAKE) --no-print-directory reset-sim-rtl reset-sim-netlist RTL_FILES='$(B0_RTL_FILES)' \
	  NETLIST=$(B0_RESULTS)/6_final.v CHECKS_DIR=$(B0_OWN_CHECKS)

b0-scan-shift: b0-gds
	$(MAKE) --no-print-directory scan-shift NETLIST=$(B0_RESULTS)/6_final.v CHECKS_DIR=$(B0_OWN_CHECKS)

b0-hold-report: b0-gds
	$(MAKE) --no-print-directory hold-report $(B0_CHECK_SETTINGS) \
	  HOLD_SPEF=$(PROJECT_DIR)/build/signoff/urpf_b0/parasitics/FF.spef
