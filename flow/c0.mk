# C0
# C0 is A1's function in a smaller outline at A0's clocks. Its RTL is B0's, and its flow runs the project's
# scripts with C0's settings (flow/config_c0.mk), core and column table in a run folder of its own.
C0_WORK ?= $(PROJECT_DIR)/build/c0
C0_FLOW = $(C0_WORK)/flow
C0_RESULTS = $(C0_FLOW)/results/asap7/urpf/base
C0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design_c0.json"))["files"]))')
C0_THREADS ?= 4

# OUTLINE
# 111 by 80 steps of 2.16 um, with one step of margin on each side: a die of 244.08 x 177.12 um.
C0_CORE_SIZE = 239.76 172.8
C0_DIE = 244.08 177.12
C0_SETTINGS = FLOW_WORK=$(C0_FLOW) FLOW_CONFIG=$(PROJECT_DIR)/flow/config_c0.mk \
	FLOW_SDC=$(PROJECT_DIR)/constraints/func.sdc RTL_FILES='$(C0_RTL_FILES)' CORE_SIZE='$(C0_CORE_SIZE)' \
	FLOORPLAN_COLUMNS=$(PROJECT_DIR)/flow/columns_c0.tcl FLOW_LAYER_RC=$(PROJECT_DIR)/flow/layer_rc_c0.tcl \
	SYNTH_THREADS=$(C0_THREADS) LAYOUT_THREADS=$(C0_THREADS)
C0_MAKE = $(MAKE) --no-print-directory $(C0_SETTINGS)

.PHONY: c0-synth c0-floorplan c0-place c0-cts c0-grt c0-route c0-gds
c0-synth c0-floorplan c0-place c0-cts c0-grt c0-route c0-gds: c0-%: $(B0_WORK)/rtl.done
	$(C0_MAKE) $*

# SUPPLY FEED POINTS
# signoff/urpf_c0_bumps.toml is generated here from C0's floorplan grid at the origin alignment and committed.
.PHONY: c0-bumps
c0-bumps: $(B0_WORK)/rtl.done
	$(C0_MAKE) bumps BUMP_TOML=$(PROJECT_DIR)/signoff/urpf_c0_bumps.toml BUMP_LOG=$(C0_WORK)/bumps.log

# PICTURES
.PHONY: c0-place-image
c0-place-image: $(B0_WORK)/rtl.done
	$(C0_MAKE) place-image

# DROP AT THE OTHER BUMP ALIGNMENTS
# Sign-off takes the origin (signoff/urpf_c0_bumps.toml); the other three alignments of the integration notes
# are analysed here, each with its own feed file and run folder, and so are four moves off them (x_y in um):
# those that failed or came closest on A0. C0_IR_CONFIG and C0_IR_OUT let the same runs take an earlier
# stage's layout.
C0_ALIGNMENTS = 50_0 0_50 50_50 47_-3 -3_47 -9_0 0_20
C0_IR_CONFIG ?= signoff/urpf_c0.toml
C0_IR_OUT ?= build/c0
C0_IR_LAYOUT ?= c0-gds

.PHONY: c0-ir-alignments
c0-ir-alignments: $(C0_IR_LAYOUT)
	mkdir -p $(C0_WORK)/bumps
	@for alignment in $(C0_ALIGNMENTS); do \
	  $(C0_MAKE) bumps BUMP_OFFSET_X=$${alignment%_*} BUMP_OFFSET_Y=$${alignment#*_} \
	    BUMP_TOML=$(C0_WORK)/bumps/$$alignment.toml BUMP_LOG=$(C0_WORK)/bumps/$$alignment.log || exit 1; \
	done
	$(C0_MAKE) bumps BUMP_TOML=$(C0_WORK)/bumps/0_0.toml BUMP_LOG=$(C0_WORK)/bumps/0_0.log
	cmp $(C0_WORK)/bumps/0_0.toml $(PROJECT_DIR)/signoff/urpf_c0_bumps.toml && echo "c0-ir-alignments: the committed feed file is the grid's"
	@for alignment in $(C0_ALIGNMENTS); do \
	  signoff run $(C0_IR_CONFIG) --only power,ir -j 2 -D bumps=build/c0/bumps/$$alignment.toml \
	    --out $(C0_IR_OUT)/ir-$$alignment > $(C0_WORK)/ir-$$alignment.log 2>&1 & \
	done; wait
	@failed=0; for alignment in $(C0_ALIGNMENTS); do \
	  python3 -c 'import json, sys; checks = json.load(open(sys.argv[2]))["checks"]; \
	    [print("alignment", sys.argv[1], item["name"], item["status"], item["text"]) for item in checks["ir"]["items"]]; \
	    sys.exit(checks["ir"]["status"] != "pass")' $$alignment $(C0_IR_OUT)/ir-$$alignment/report.json || failed=1; \
	done; test $$failed -eq 0

# WORST SETUP ENDPOINTS
# C0's layout with its constraints, at SS, with sign-off's parasitics once there are some (C0_SETUP_SPEF).
C0_SETUP_SPEF ?= $(PROJECT_DIR)/build/signoff/urpf_c0/parasitics/SS.spef
C0_SETUP_OUT ?= $(C0_FLOW)/setup_report.txt

.PHONY: c0-setup-report
c0-setup-report: LAYOUT_THREADS = 4
c0-setup-report:
	FLOW_HOME=$(FLOW_HOME) SETUP_DB=$(C0_RESULTS)/6_final.def SETUP_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	  SETUP_SPEF=$(C0_SETUP_SPEF) SETUP_COUNT=20 SETUP_PROJECT=none \
	  $(TIMING_SCRIPT) $(PROJECT_DIR)/flow/report_setup.tcl > $(C0_SETUP_OUT) 2>&1 \
	  || { grep -h 'SETUP REPORT FAIL' $(C0_SETUP_OUT) || tail -n 5 $(C0_SETUP_OUT); exit 1; }
	tail -n 1 $(C0_SETUP_OUT) | grep -q '^SETUP REPORT DONE'
	sed -n '/^constraints /,/^SETUP REPORT/p' $(C0_SETUP_OUT)

# C0 VIEWS
# The same views and view check as A0's, in a folder of their own. C0 has its own abstract.
C0_VIEWS_DIR = $(PROJECT_DIR)/build/views-c0

.PHONY: c0-views
c0-views: c0-gds
	$(MAKE) --no-print-directory views A1_VIEWS_ONLY=1 FLOW_RESULTS=$(C0_RESULTS) VIEWS_DIR=$(C0_VIEWS_DIR) \
	  VIEWS_LAYOUT=$(C0_FLOW)/gds.done

# C0 OWN CHECKS
# The checks of what sign-off does not measure, as for A0, on C0's layout and in C0's folders. The floorplan check
# holds C0's outline, aspect and utilization. C0 already holds the A1 function, so the setup kept for the A1 change
# is left out of its final check.
C0_OWN_CHECKS = $(C0_WORK)/checks-own
C0_FLOORPLAN_TARGETS = FLOORPLAN_UTILIZATION=62 FLOORPLAN_ASPECT=1.39 FLOORPLAN_DIE='$(C0_DIE)' FLOORPLAN_ECO_ANCHORS=0

.PHONY: c0-signoff-run c0-floorplan-check c0-clock-tree c0-final-check c0-final-check-selftest c0-reset-sim \
	c0-scan-shift c0-hold-report
c0-signoff-run: c0-gds
	signoff run signoff/urpf_c0.toml

# The check must also fail on C0's layout when the planned die is one row step taller.
c0-floorplan-check: c0-place
	$(MAKE) --no-print-directory floorplan-check $(C0_SETTINGS) FLOORPLAN_TARGETS="$(C0_FLOORPLAN_TARGETS)"
	@if cd $(PROJECT_DIR) && FLOORPLAN_DB=$(C0_RESULTS)/3_place.odb FLOW_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	    $(C0_FLOORPLAN_TARGETS) FLOORPLAN_DIE='244.08 179.28' $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/floorplan_check.tcl \
	    > $(C0_FLOW)/floorplan_check_outline.log 2>&1; then echo "floorplan check passed a wrong outline"; exit 1; fi
	grep -h '^FAIL die' $(C0_FLOW)/floorplan_check_outline.log

c0-clock-tree: c0-gds
	$(MAKE) --no-print-directory clock-tree-check $(C0_SETTINGS) CLOCK_TREE_STAGE=finish

c0-final-check: c0-gds
	$(MAKE) --no-print-directory final-check $(C0_SETTINGS) FINAL_ECO_MARGIN=0

c0-final-check-selftest: c0-gds
	$(MAKE) --no-print-directory final-check-selftest $(C0_SETTINGS) FINAL_ECO_MARGIN=0

c0-reset-sim: c0-gds
	$(MAKE) --no-print-directory reset-sim-rtl reset-sim-netlist RTL_FILES='$(C0_RTL_FILES)' \
	  NETLIST=$(C0_RESULTS)/6_final.v CHECKS_DIR=$(C0_OWN_CHECKS)

c0-scan-shift: c0-gds
	$(MAKE) --no-print-directory scan-shift NETLIST=$(C0_RESULTS)/6_final.v CHECKS_DIR=$(C0_OWN_CHECKS)

c0-hold-report: c0-gds
	$(MAKE) --no-print-directory hold-report $(C0_SETTINGS) \
	  HOLD_SPEF=$(PROJECT_DIR)/build/signoff/urpf_c0/parasitics/FF.spef

# GLOBAL ROUTE PARASITICS
# flow/layer_rc_c0.tcl is generated here from a routed C0 layout and committed: each layer's resistance and
# capacitance per um, fitted so that global route's estimate agrees with sign-off's extraction. The target is run
# by hand once a layout exists; the flow reads the committed file.
C0_RC_EXTRACTION = build/c0/rc-extraction

.PHONY: c0-layer-rc
c0-layer-rc: LAYOUT_THREADS = 4
c0-layer-rc: c0-gds
	signoff run signoff/urpf_c0.toml --only parasitics --out $(C0_RC_EXTRACTION) > $(C0_WORK)/rc-extraction.log 2>&1
	cd $(PROJECT_DIR) && RC_DB=build/c0/flow/results/asap7/urpf/base/5_1_grt.odb \
	  RC_SPEF=$(C0_RC_EXTRACTION)/parasitics/SS.spef RC_OUT=flow/layer_rc_c0.tcl RC_WORK=build/c0/rc-calibration \
	  FLOW_HOME=$(FLOW_HOME) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(LAYOUT_SCRIPT) flow/calibrate_rc.tcl > $(C0_WORK)/rc-calibration.log 2>&1 \
	  || { grep -h '^ERROR' $(C0_WORK)/rc-calibration.log || tail -n 5 $(C0_WORK)/rc-calibration.log; exit 1; }
	grep -q '^CALIBRATE RC DONE' $(C0_WORK)/rc-calibration.log
	sed -n '/^nets:/,/^CALIBRATE RC DONE/p' $(C0_WORK)/rc-calibration.log
