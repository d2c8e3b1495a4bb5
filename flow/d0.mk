# D0
# D0 is A1's function with 256 nodes at levels 5 to 9 and 8,192 leaves, a new base layout at A0's clocks. Its
# RTL is B0's with the modules in rtl_d0/ put in place of B0's.
D0_WORK ?= $(PROJECT_DIR)/build/d0
D0_RTL_DIR = $(D0_WORK)/rtl
D0_RTL_OVERLAY = $(wildcard $(PROJECT_DIR)/rtl_d0/*.v)

.PHONY: d0-rtl
d0-rtl: $(D0_WORK)/rtl.done
$(D0_WORK)/rtl.done: $(B0_WORK)/rtl.done $(call source_stamp,$(D0_WORK)/stamps/rtl,$(D0_RTL_OVERLAY))
	rm -rf $(D0_RTL_DIR)
	mkdir -p $(D0_WORK)
	cp -r $(B0_RTL_DIR) $(D0_RTL_DIR)
	$(if $(D0_RTL_OVERLAY),cp $(D0_RTL_OVERLAY) $(D0_RTL_DIR)/)
	touch $@

# D0 LAYOUT
D0_FLOW = $(D0_WORK)/flow
D0_RESULTS = $(D0_FLOW)/results/asap7/urpf/base
D0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design_d0.json"))["files"]))')
# Global route's per-layer values: D0's own fit once it exists, else C0's, fitted on the same layer stack.
D0_LAYER_RC ?= $(firstword $(wildcard $(PROJECT_DIR)/flow/layer_rc_d0.tcl) $(PROJECT_DIR)/flow/layer_rc_c0.tcl)
D0_THREADS ?= 4

# OUTLINE
# 142 by 101 steps of 2.16 um, with one step of margin on each side: a die of 311.04 x 222.48 um.
D0_CORE_SIZE = 306.72 218.16
D0_DIE = 311.04 222.48
D0_SETTINGS = FLOW_WORK=$(D0_FLOW) FLOW_CONFIG=$(PROJECT_DIR)/flow/config_d0.mk \
	FLOW_SDC=$(PROJECT_DIR)/constraints/func.sdc RTL_FILES='$(D0_RTL_FILES)' CORE_SIZE='$(D0_CORE_SIZE)' \
	FLOORPLAN_COLUMNS=$(PROJECT_DIR)/flow/columns_d0.tcl FLOW_LAYER_RC=$(D0_LAYER_RC) \
	SYNTH_THREADS=$(D0_THREADS) LAYOUT_THREADS=$(D0_THREADS)
D0_MAKE = $(MAKE) --no-print-directory $(D0_SETTINGS)

.PHONY: d0-synth d0-floorplan d0-place d0-cts d0-grt d0-route d0-gds
d0-synth d0-floorplan d0-place d0-cts d0-grt d0-route d0-gds: d0-%: $(D0_WORK)/rtl.done
	$(D0_MAKE) $*

# SUPPLY FEED POINTS
# signoff/urpf_d0_bumps.toml is generated here from D0's floorplan grid at the origin alignment and committed.
.PHONY: d0-bumps
d0-bumps: $(D0_WORK)/rtl.done
	$(D0_MAKE) bumps BUMP_TOML=$(PROJECT_DIR)/signoff/urpf_d0_bumps.toml BUMP_LOG=$(D0_WORK)/bumps.log

# PICTURES
.PHONY: d0-place-image
d0-place-image: $(D0_WORK)/rtl.done
	$(D0_MAKE) place-image

# DROP AT THE OTHER BUMP ALIGNMENTS
# Sign-off takes the origin (signoff/urpf_d0_bumps.toml); the other three alignments of the integration notes
# are analysed here, each with its own feed file and run folder, and so are four moves off them (x_y in um):
# those that failed or came closest on A0. D0_IR_CONFIG and D0_IR_OUT let the same runs take an earlier
# stage's layout.
D0_ALIGNMENTS = 50_0 0_50 50_50 47_-3 -3_47 -9_0 0_20
D0_IR_CONFIG ?= signoff/urpf_d0.toml
D0_IR_OUT ?= build/d0
D0_IR_LAYOUT ?= d0-gds

.PHONY: d0-ir-alignments
d0-ir-alignments: $(D0_IR_LAYOUT)
	mkdir -p $(D0_WORK)/bumps
	@for alignment in $(D0_ALIGNMENTS); do \
	  $(D0_MAKE) bumps BUMP_OFFSET_X=$${alignment%_*} BUMP_OFFSET_Y=$${alignment#*_} \
	    BUMP_TOML=$(D0_WORK)/bumps/$$alignment.toml BUMP_LOG=$(D0_WORK)/bumps/$$alignment.log || exit 1; \
	done
	$(D0_MAKE) bumps BUMP_TOML=$(D0_WORK)/bumps/0_0.toml BUMP_LOG=$(D0_WORK)/bumps/0_0.log
	cmp $(D0_WORK)/bumps/0_0.toml $(PROJECT_DIR)/signoff/urpf_d0_bumps.toml && echo "d0-ir-alignments: the committed feed file is the grid's"
	@for alignment in $(D0_ALIGNMENTS); do \
	  signoff run $(D0_IR_CONFIG) --only power,ir -j 2 -D bumps=build/d0/bumps/$$alignment.toml \
	    --out $(D0_IR_OUT)/ir-$$alignment > $(D0_WORK)/ir-$$alignment.log 2>&1 & \
	done; wait
	@failed=0; for alignment in $(D0_ALIGNMENTS); do \
	  python3 -c 'import json, sys; checks = json.load(open(sys.argv[2]))["checks"]; \
	    [print("alignment", sys.argv[1], item["name"], item["status"], item["text"]) for item in checks["ir"]["items"]]; \
	    sys.exit(checks["ir"]["status"] != "pass")' $$alignment $(D0_IR_OUT)/ir-$$alignment/report.json || failed=1; \
	done; test $$failed -eq 0

# WORST SETUP ENDPOINTS
# D0's layout with its constraints, at SS, with sign-off's parasitics once there are some (D0_SETUP_SPEF).
D0_SETUP_SPEF ?= $(PROJECT_DIR)/build/signoff/urpf_d0/parasitics/SS.spef
D0_SETUP_OUT ?= $(D0_FLOW)/setup_report.txt

.PHONY: d0-setup-report
d0-setup-report: LAYOUT_THREADS = 4
d0-setup-report:
	FLOW_HOME=$(FLOW_HOME) SETUP_DB=$(D0_RESULTS)/6_final.def SETUP_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	  SETUP_SPEF=$(D0_SETUP_SPEF) SETUP_COUNT=20 SETUP_PROJECT=none \
	  $(TIMING_SCRIPT) $(PROJECT_DIR)/flow/report_setup.tcl > $(D0_SETUP_OUT) 2>&1 \
	  || { grep -h 'SETUP REPORT FAIL' $(D0_SETUP_OUT) || tail -n 5 $(D0_SETUP_OUT); exit 1; }
	tail -n 1 $(D0_SETUP_OUT) | grep -q '^SETUP REPORT DONE'
	sed -n '/^constraints /,/^SETUP REPORT/p' $(D0_SETUP_OUT)

# D0 VIEWS
# The same views and view check as A0's, in a folder of their own. D0 has its own abstract.
D0_VIEWS_DIR = $(PROJECT_DIR)/build/views-d0

.PHONY: d0-views
d0-views: d0-gds
	$(MAKE) --no-print-directory views A1_VIEWS_ONLY=1 FLOW_RESULTS=$(D0_RESULTS) VIEWS_DIR=$(D0_VIEWS_DIR) \
	  VIEWS_LAYOUT=$(D0_FLOW)/gds.done

# D0 OWN CHECKS
# The checks of what sign-off does not measure, as for A0, on D0's layout and in D0's folders. The floorplan check
# holds D0's outline, aspect and utilization. D0 already holds the A1 function, so the setup kept for the A1 change
# is left out of its final check.
D0_OWN_CHECKS = $(D0_WORK)/checks-own
D0_FLOORPLAN_TARGETS = FLOORPLAN_UTILIZATION=52 FLOORPLAN_ASPECT=1.41 FLOORPLAN_DIE='$(D0_DIE)' FLOORPLAN_MACROS=24 \
	FLOORPLAN_ECO_ANCHORS=0

.PHONY: d0-signoff-run d0-floorplan-check d0-clock-tree d0-final-check d0-final-check-selftest d0-reset-sim \
	d0-scan-shift d0-hold-report
d0-signoff-run: d0-gds
	signoff run signoff/urpf_d0.toml

# The check must also fail on D0's layout when the planned die is one row step taller.
d0-floorplan-check: d0-place
	$(MAKE) --no-print-directory floorplan-check $(D0_SETTINGS) FLOORPLAN_TARGETS="$(D0_FLOORPLAN_TARGETS)"
	@if cd $(PROJECT_DIR) && FLOORPLAN_DB=$(D0_RESULTS)/3_place.odb FLOW_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	    $(D0_FLOORPLAN_TARGETS) FLOORPLAN_DIE='311.04 224.64' $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/floorplan_check.tcl \
	    > $(D0_FLOW)/floorplan_check_outline.log 2>&1; then echo "floorplan check passed a wrong outline"; exit 1; fi
	grep -h '^FAIL die' $(D0_FLOW)/floorplan_check_outline.log

d0-clock-tree: d0-gds
	$(MAKE) --no-print-directory clock-tree-check $(D0_SETTINGS) CLOCK_TREE_STAGE=finish

d0-final-check: d0-gds
	$(MAKE) --no-print-directory final-check $(D0_SETTINGS) FINAL_ECO_MARGIN=0

d0-final-check-selftest: d0-gds
	$(MAKE) --no-print-directory final-check-selftest $(D0_SETTINGS) FINAL_ECO_MARGIN=0

d0-reset-sim: d0-gds
	$(MAKE) --no-print-directory reset-sim-rtl reset-sim-netlist RTL_FILES='$(D0_RTL_FILES)' \
	  NETLIST=$(D0_RESULTS)/6_final.v CHECKS_DIR=$(D0_OWN_CHECKS)

d0-scan-shift: d0-gds
	$(MAKE) --no-print-directory scan-shift NETLIST=$(D0_RESULTS)/6_final.v CHECKS_DIR=$(D0_OWN_CHECKS)

d0-hold-report: d0-gds
	$(MAKE) --no-print-directory hold-report $(D0_SETTINGS) \
	  HOLD_SPEF=$(PROJECT_DIR)/build/signoff/urpf_d0/parasitics/FF.spef

# GLOBAL ROUTE PARASITICS
# flow/layer_rc_d0.tcl is generated here from a routed D0 layout and committed: each layer's resistance and
# capacitance per um, fitted so that global route's estimate agrees with sign-off's extraction. The target is run
# by hand once a layout exists; the flow reads the committed file.
D0_RC_EXTRACTION = build/d0/rc-extraction

.PHONY: d0-layer-rc
d0-layer-rc: LAYOUT_THREADS = 4
d0-layer-rc: d0-gds
	signoff run signoff/urpf_d0.toml --only parasitics --out $(D0_RC_EXTRACTION) > $(D0_WORK)/rc-extraction.log 2>&1
	cd $(PROJECT_DIR) && RC_DB=build/d0/flow/results/asap7/urpf/base/5_1_grt.odb \
	  RC_SPEF=$(D0_RC_EXTRACTION)/parasitics/SS.spef RC_OUT=flow/layer_rc_d0.tcl RC_WORK=build/d0/rc-calibration \
	  FLOW_HOME=$(FLOW_HOME) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(LAYOUT_SCRIPT) flow/calibrate_rc.tcl > $(D0_WORK)/rc-calibration.log 2>&1 \
	  || { grep -h '^ERROR' $(D0_WORK)/rc-calibration.log || tail -n 5 $(D0_WORK)/rc-calibration.log; exit 1; }
	grep -q '^CALIBRATE RC DONE' $(D0_WORK)/rc-calibration.log
	sed -n '/^nets:/,/^CALIBRATE RC DONE/p' $(D0_WORK)/rc-calibration.log

# FIRST CLOCK TREE
# Insertion and skew at the tree stage, before routing, to read against the plan's segment budget.
.PHONY: d0-clock-tree-cts
d0-clock-tree-cts: $(D0_WORK)/rtl.done
	$(MAKE) --no-print-directory clock-tree-check $(D0_SETTINGS) CLOCK_TREE_STAGE=cts
