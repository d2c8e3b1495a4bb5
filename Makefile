.DEFAULT_GOAL := all
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG := signoff/urpf.toml
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

include flow/flow.mk
include flow/views.mk
include tb/bench.mk
include tools/checks.mk
include eco/a1.mk
include flow/b0.mk
include flow/setup_report.mk
include tools/equiv_b0.mk

.PHONY: all ci ci-function ci-a1 ci-b0 ci-early ci-equiv ci-reset signoff signoff-run signoff-own

all: place

# LANDING CHECKS
# Function (lock, design, bench, coverage, mutants), the A1 patch and bench, the B0 RTL and the A1 bench on
# it, the flow through placement, the equivalence of the placed netlist, the early sign-off of the placed
# design, the floorplan rules and the reset simulation.
CI_STEPS = ci-function ci-a1 ci-b0 place ci-equiv ci-early floorplan-check ci-reset

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The A1 patch must apply, and the A1 bench must pass on the patched copy.
ci-a1: a1-rtl
	signoff run signoff/urpf_a1.toml --only design,bench --out $(A1_WORK)/signoff-function

# B0's RTL must build, and the A1 bench must pass on it at 0.833 ns.
ci-b0: b0-rtl
	signoff run signoff/urpf_b0.toml --only design,bench --out $(B0_WORK)/signoff-function

ci-equiv: $(FLOW_WORK)/place.done
	$(MAKE) --no-print-directory equiv-placed PLACED_DEF=$(PLACED_DEF)

ci-early: $(FLOW_WORK)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci-reset: $(FLOW_WORK)/place.done
	$(MAKE) --no-print-directory reset-sim-rtl
	$(MAKE) --no-print-directory reset-sim-netlist NETLIST=$(PLACED_NETLIST)

# README PICTURE
# doc/images/layout.png is generated here from the layout and committed: cells, macros by table and the clock
# wires, with the supply grid and signal wires left out.
PICTURE_WIDTH ?= 720
PYTHON_EXE ?= python3
.PHONY: picture
picture: $(FLOW_WORK)/finish.done
	mkdir -p doc/images
	IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_VIEW_DEF=$(FLOW_WORK)/picture.def \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/picture_view.tcl > $(FLOW_WORK)/picture.log 2>&1
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(PROJECT_DIR)/flow/draw_layout.py $(FLOW_WORK)/picture.def \
	  $(PROJECT_DIR)/doc/images/layout.png $(PICTURE_WIDTH)

# SUPPLY FEED POINTS
# signoff/urpf_bumps.toml is generated here from the floorplan's grid and committed. Another alignment of the
# chip's bumps (BUMP_OFFSET_X and BUMP_OFFSET_Y in um) goes to a file under build/ given as BUMP_TOML.
BUMP_TOML ?= $(PROJECT_DIR)/signoff/urpf_bumps.toml
BUMP_LOG ?= $(FLOW_WORK)/bumps.log
BUMP_OFFSET_X ?= 0
BUMP_OFFSET_Y ?= 0
.PHONY: bumps
bumps: $(FLOW_WORK)/floorplan.done
	cd $(FLOW_RESULTS) && BUMP_DB=2_floorplan.odb BUMP_TOML=$(abspath $(BUMP_TOML)) \
	  BUMP_OFFSET_X=$(BUMP_OFFSET_X) BUMP_OFFSET_Y=$(BUMP_OFFSET_Y) \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/bump_sources.tcl > $(abspath $(BUMP_LOG)) 2>&1

# FINAL LAYOUT CHECKS
# SLVT share, final utilization and the setup slack kept at SS for the metal-only change.
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_SDC ?= $(FLOW_RESULTS)/6_final.sdc
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FINAL_ECO_MARGIN ?= 300
.PHONY: final-check final-check-selftest
final-check:
	FINAL_DB=$(FINAL_DB) FINAL_SDC=$(FINAL_SDC) FINAL_SPEF=$(FINAL_SPEF) FINAL_ECO_MARGIN=$(FINAL_ECO_MARGIN) \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/final_check.tcl > $(FLOW_WORK)/final_check.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|FINAL|note)' $(FLOW_WORK)/final_check.log; exit $$status

final-check-selftest:
	if FINAL_DB=$(FINAL_DB) FINAL_SDC=$(FINAL_SDC) FINAL_SPEF=$(FINAL_SPEF) FINAL_ECO_MARGIN=$(FINAL_ECO_MARGIN) FINAL_EDIT=$(PROJECT_DIR)/tests/cases/final_bad.tcl \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/final_check.tcl > $(FLOW_WORK)/final_check_bad.log 2>&1; then \
	  echo "final check passed a bad layout"; exit 1; fi
	grep -E '^FAIL (SLVT|read-data|spare)' $(FLOW_WORK)/final_check_bad.log

# SIGN-OFF
# The whole flow from a clean build folder to GDS, the sign-off command, and the project's own checks of
# what it does not measure, for A0, for A1 made on that layout, and for B0. Every step runs; the target fails if
# any failed.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SIGNOFF_OWN = reset-sim-rtl reset-sim-final reset-selftest scan-shift-final scan-selftest equiv-selftest \
	floorplan-check clock-tree-final final-check final-check-selftest views views-selftest hold-report
A1_OWN = bench-a1-on-a0 a1-equiv a1-equiv-selftest a1-xor a1-xor-selftest a1-reset-sim a1-scan-shift a1-final-check \
	a1-views
B0_OWN = b0-rtl-equiv b0-rtl-equiv-selftest b0-floorplan-check b0-clock-tree b0-final-check b0-final-check-selftest b0-reset-sim b0-scan-shift \
	b0-ir-alignments b0-views b0-hold-report b0-setup-report

signoff:
	rm -rf $(FLOW_WORK) $(CHECKS_DIR) $(A1_WORK) $(A1_VIEWS_DIR) $(B0_WORK) $(B0_VIEWS_DIR)
	$(MAKE) --no-print-directory gds
	@failed=0; \
	for step in signoff-run $(SIGNOFF_OWN) a1-signoff-run $(A1_OWN) b0-signoff-run $(B0_OWN); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step FAILED"; }; \
	done; \
	echo "signoff: $$failed steps failed"; test $$failed -eq 0

signoff-run: $(FLOW_WORK)/gds.done
	signoff run $(SIGNOFF_CONFIG)

# WORST HOLD ENDPOINTS
# By class and by port group, at FF with sign-off's own FF parasitics, so after signoff-run.
HOLD_SPEF ?= $(PROJECT_DIR)/build/signoff/urpf/parasitics/FF.spef
.PHONY: hold-report
hold-report: $(FLOW_WORK)/gds.done
	@for mode in func shift; do \
	  sdc=$(PROJECT_DIR)/constraints/$$mode.sdc; [ $$mode = func ] && sdc=$(FLOW_SDC); \
	  cd $(FLOW_RESULTS) && HOLD_DB=6_final.odb HOLD_SDC=$$sdc HOLD_SPEF=$(HOLD_SPEF) \
	    HOLD_COUNT=20 $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/report_hold.tcl > $(FLOW_WORK)/hold_$$mode.txt 2>&1 \
	    || { tail -n 5 $(FLOW_WORK)/hold_$$mode.txt; exit 1; }; \
	  grep -q '^HOLD REPORT DONE' $(FLOW_WORK)/hold_$$mode.txt || exit 1; \
	  echo "hold-report $$mode:"; sed -n '/^class/,/^HOLD REPORT/p;/^group/,/^PORT GROUPS/p' $(FLOW_WORK)/hold_$$mode.txt; \
	done

reset-sim-final: $(FLOW_WORK)/gds.done
	$(MAKE) --no-print-directory reset-sim-netlist NETLIST=$(FINAL_NETLIST)

scan-shift-final: $(FLOW_WORK)/gds.done
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST)

clock-tree-final: $(FLOW_WORK)/gds.done
	$(MAKE) --no-print-directory clock-tree-check CLOCK_TREE_STAGE=finish

# A1 SIGN-OFF AND OWN CHECKS
# The same checks as A0's, on the A1 layout, in folders of their own. The abstract must equal A0's.
A1_VIEWS_DIR = $(PROJECT_DIR)/build/views-a1
A1_OWN_CHECKS = $(A1_WORK)/checks-own
A1_FINAL = $(A1_FLOW)/results/asap7/urpf/base

.PHONY: a1-signoff-run a1-reset-sim a1-scan-shift a1-final-check a1-views
a1-signoff-run: a1
	signoff run signoff/urpf_a1.toml

a1-reset-sim: a1
	$(MAKE) --no-print-directory reset-sim-rtl reset-sim-netlist RTL_FILES='$(A1_RTL_FILES)' \
	  NETLIST=$(A1_FINAL)/6_final.v CHECKS_DIR=$(A1_OWN_CHECKS)

a1-scan-shift: a1
	$(MAKE) --no-print-directory scan-shift NETLIST=$(A1_FINAL)/6_final.v CHECKS_DIR=$(A1_OWN_CHECKS)

a1-final-check: a1
	$(MAKE) --no-print-directory final-check FLOW_WORK=$(A1_FLOW)

# make views builds the views of A0, A1 and B0. The flow's own stage targets must not be reached from the A1 views,
# so the A1 results folder is given alone.
ifndef A1_VIEWS_ONLY
views: a1-views b0-views
endif

a1-views: a1 $(VIEWS_DIR)/urpf.lef
	$(MAKE) --no-print-directory views A1_VIEWS_ONLY=1 FLOW_RESULTS=$(A1_FINAL) VIEWS_DIR=$(A1_VIEWS_DIR) \
	  VIEWS_LAYOUT=$(A1_FLOW)/gds.done
	cmp $(VIEWS_DIR)/urpf.lef $(A1_VIEWS_DIR)/urpf.lef && echo "a1-views: the A1 abstract equals A0's"
