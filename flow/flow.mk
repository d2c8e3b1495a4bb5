PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include $(PROJECT_DIR)/tools/tools.mk

# RUN FOLDERS
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/urpf/base
FLOW_NETLIST = $(FLOW_WORK)/synth/urpf.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
FLOW_CONFIG ?= $(PROJECT_DIR)/flow/config.mk
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')

# SOURCE STAMPS
# A stage is redone when the content of its sources changes, not their dates, so that a new checkout can reuse a
# build folder kept elsewhere. A stage depends on a stamp that holds its sources' checksums; the stamp is brought
# up to date only when the stage is needed, and rewritten only when the checksums change. $(1) is the stamp,
# $(2) the sources.
.PHONY: FORCE
FORCE:

define source_stamp_rule
$(1): FORCE
	@mkdir -p $$(@D); sha256sum $(sort $(2)) > $$@.new; if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
source_stamp = $(eval $(call source_stamp_rule,$(1),$(2)))$(1)

# The platform sets its own list, so the flow's list is given on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth floorplan place cts grt route finish gds layout-image flow-clean place-image

# SYNTHESIS
synth: $(FLOW_WORK)/synth.done
$(FLOW_WORK)/synth.done: $(call source_stamp,$(FLOW_WORK)/stamps/synth,$(addprefix $(PROJECT_DIR)/,$(RTL_FILES)) \
		$(PROJECT_DIR)/tools/synth.tcl $(FLOW_SDC) $(FLOW_CONFIG))
	mkdir -p $(FLOW_WORK)/synth $(FLOW_RESULTS)
	cd $(PROJECT_DIR) && $(SYNTHESIS) $(FLOW_WORK)/synth $(FLOW_SDC) $(SYNTH_THREADS) $(RTL_FILES) > $(FLOW_WORK)/synth/synth.log 2>&1
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth
	touch $@

# FLOORPLAN
# Starting utilization counts cells, spares, taps and macros over the core. CORE_SIZE (width and height in um)
# sets the core instead. FLOW_LAYER_RC names a file of per-layer wire values in place of the platform's. Every
# stage from the floorplan on reads it, so the file counts among the floorplan's sources.
FLOW_LAYER_RC ?=
ifneq ($(FLOW_LAYER_RC),)
export LAYER_PARASITICS_FILE = $(FLOW_LAYER_RC)
endif
CORE_UTILIZATION_TARGET ?= 52
CORE_ASPECT ?= 1.4
CORE_SIZE ?=
# The macro placement reads its column table from FLOORPLAN_COLUMNS.
FLOORPLAN_COLUMNS ?= $(PROJECT_DIR)/flow/columns.tcl
export MACRO_COLUMNS = $(FLOORPLAN_COLUMNS)
FLOORPLAN_SCRIPTS = $(sort $(FLOW_CONFIG) $(PROJECT_DIR)/flow/config.mk) $(FLOORPLAN_COLUMNS) $(FLOW_LAYER_RC) \
	$(addprefix $(PROJECT_DIR)/flow/,core_size.tcl scan_swap.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl pdn_vias.tcl)
floorplan: $(FLOW_WORK)/floorplan.done
$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/synth.done $(call source_stamp,$(FLOW_WORK)/stamps/floorplan,$(FLOORPLAN_SCRIPTS))
	cd $(FLOW_RESULTS) && CORE_UTILIZATION_TARGET=$(CORE_UTILIZATION_TARGET) CORE_ASPECT=$(CORE_ASPECT) CORE_SIZE='$(CORE_SIZE)' \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/core_size.tcl > $(FLOW_WORK)/core_size.log 2>&1
	cp $(FLOW_RESULTS)/core_area.mk $(FLOW_WORK)/core_area.mk
	$(LAYOUT_FLOW) do-floorplan
	touch $@

# PLACEMENT
PLACE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,spares_and_scan.tcl repair_place.tcl write_placed.tcl report_place.tcl)
place: $(FLOW_WORK)/place.done
$(FLOW_WORK)/place.done: $(FLOW_WORK)/floorplan.done $(call source_stamp,$(FLOW_WORK)/stamps/place,$(PLACE_SCRIPTS))
	$(LAYOUT_FLOW) do-place
	cd $(FLOW_RESULTS) && $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/report_place.tcl > $(FLOW_WORK)/place_report.txt 2>&1
	touch $@

# STAGE REPORT
# $(1) database, $(2) its constraints, $(3) parasitics, $(4) report name
define stage_report
	cd $(FLOW_RESULTS) && REPORT_STAGE=$(1) REPORT_SDC=$(2) REPORT_PARASITICS=$(3) \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/report_stage.tcl > $(FLOW_WORK)/$(4)_report.txt 2>&1
	grep -h '^cells\|^cell area\|^util\|^SLVT\|^hold buffers\|WNS\|^A1' $(FLOW_WORK)/$(4)_report.txt
endef

# CLOCK TREE
CTS_SCRIPTS = $(FLOW_CONFIG) $(addprefix $(PROJECT_DIR)/flow/,config_cts.mk clock_tree.tcl)
cts: $(FLOW_WORK)/cts.done
$(FLOW_WORK)/cts.done: $(FLOW_WORK)/place.done $(call source_stamp,$(FLOW_WORK)/stamps/cts,$(CTS_SCRIPTS) $(FLOW_SDC))
	$(LAYOUT_FLOW) do-cts
	$(call stage_report,4_cts,4_cts.sdc,placement,cts)
	touch $@

# GLOBAL ROUTE
ROUTE_SETTINGS = $(PROJECT_DIR)/flow/config_route.mk
grt: $(FLOW_WORK)/grt.done
$(FLOW_WORK)/grt.done: $(FLOW_WORK)/cts.done $(call source_stamp,$(FLOW_WORK)/stamps/grt,$(ROUTE_SETTINGS))
	$(LAYOUT_FLOW) do-5_1_grt
	$(call stage_report,5_1_grt,5_1_grt.sdc,global_routing,grt)
	touch $@

# DETAILED ROUTE AND FILL
ROUTE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,route_fill.tcl)
route: $(FLOW_WORK)/route.done
$(FLOW_WORK)/route.done: $(FLOW_WORK)/grt.done $(call source_stamp,$(FLOW_WORK)/stamps/route,$(ROUTE_SCRIPTS))
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINAL DATABASE, DEF AND PARASITICS
FINISH_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,final_layers.tcl)
finish: $(FLOW_WORK)/finish.done
$(FLOW_WORK)/finish.done: $(FLOW_WORK)/route.done $(call source_stamp,$(FLOW_WORK)/stamps/finish,$(FINISH_SCRIPTS))
	$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call stage_report,6_final,6_final.sdc,extracted,final)
	touch $@

# TIMING REPORTS
# The setup and hold reports run on the open timer that sign-off uses, and read the DEF. The layout tool's own timer
# read one OA332x1 arc on C0's worst setup path 11.2 ps slower than sign-off's.
TIMING_SCRIPT = TMPDIR=/tmp openroad -threads $(LAYOUT_THREADS) -no_init -exit

# GDS
gds: $(FLOW_WORK)/gds.done
$(FLOW_WORK)/gds.done: $(FLOW_WORK)/finish.done
	$(LAYOUT_FLOW) do-gds
	touch $@

flow-clean:
	rm -rf $(FLOW_WORK)

# CLOCK TREE CHECK
# Insertion, skew, port-register spread and clock slew at each corner and mode,
# and the routing rule and layers of each level of the tree, on the tree's
# database by default; CLOCK_TREE_STAGE=grt, route or finish for later ones.
# The broken trees of the tests are timed on placement estimates, since the
# first has unrouted buffers and the second fails on its rule alone.
CLOCK_TREE_STAGE ?= cts
CLOCK_TREE_DB = $(FLOW_RESULTS)/$(CLOCK_TREE_DB_$(CLOCK_TREE_STAGE))
CLOCK_TREE_DB_cts = 4_cts.odb
CLOCK_TREE_DB_grt = 5_1_grt.odb
CLOCK_TREE_DB_route = 5_route.odb
CLOCK_TREE_DB_finish = 6_final.odb
CLOCK_TREE_PARASITICS_cts = placement
CLOCK_TREE_PARASITICS_grt = global_routing
CLOCK_TREE_PARASITICS_route = extracted
CLOCK_TREE_PARASITICS_finish = extracted
CLOCK_TREE_OUT = $(FLOW_WORK)/clock_tree
CLOCK_TREE_FUNC_SDC ?= $(FLOW_SDC)
CLOCK_TREE_RUN = cd $(PROJECT_DIR) && CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_OUT=$(CLOCK_TREE_OUT) FLOW_HOME=$(FLOW_HOME)

# $(1) mode, $(2) corner, $(3) log, $(4) parasitics, $(5) edit script
define clock_tree_run
	$(CLOCK_TREE_RUN) CLOCK_TREE_MODE=$(1) CLOCK_TREE_CORNER=$(2) \
	  CLOCK_TREE_SDC=$$(if [ $(1) = func ]; then echo $(CLOCK_TREE_FUNC_SDC); else echo $(PROJECT_DIR)/constraints/$(1).sdc; fi) \
	  CLOCK_TREE_PARASITICS=$(4) CLOCK_TREE_EDIT=$(5) $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/clock_tree.tcl > $(3) 2>&1
endef

# CLOCK_TREE_LAYOUT names the layout's own done file where its flow is not this one (a metal-only stepping).
CLOCK_TREE_LAYOUT ?= $(FLOW_WORK)/$(CLOCK_TREE_STAGE).done

.PHONY: clock-tree-check
clock-tree-check: $(CLOCK_TREE_LAYOUT)
	mkdir -p $(CLOCK_TREE_OUT)
	@failed=0; \
	for mode in func shift; do for corner in SS FF TT; do \
	  log=$(CLOCK_TREE_OUT)/$(CLOCK_TREE_STAGE)_$${mode}_$${corner}.log; \
	  $(call clock_tree_run,$$mode,$$corner,$$log,$(CLOCK_TREE_PARASITICS_$(CLOCK_TREE_STAGE)),) || failed=1; \
	  grep -h '^ok\|^FAIL\|^ \|^CLOCK TREE' $$log || { echo "no result in $$log"; failed=1; }; \
	  grep -q '^CLOCK TREE PASS' $$log || failed=1; \
	done; done; \
	if [ $$failed = 0 ]; then echo "clock-tree-check: pass"; else echo "clock-tree-check: FAIL"; exit 1; fi
	@log=$(CLOCK_TREE_OUT)/$(CLOCK_TREE_STAGE)_bad.log; \
	if $(call clock_tree_run,func,TT,$$log,placement,$(PROJECT_DIR)/tests/cases/clock_tree_bad.tcl); then \
	  echo "clock tree check passed a broken tree, see $$log"; exit 1; fi; \
	grep -h '^FAIL' $$log; echo "clock-tree-check: the broken tree failed, as expected"
	@log=$(CLOCK_TREE_OUT)/$(CLOCK_TREE_STAGE)_no_rule.log; \
	if $(call clock_tree_run,func,SS,$$log,placement,$(PROJECT_DIR)/tests/cases/clock_tree_no_rule.tcl); then \
	  echo "clock tree check passed a branch net without the rule, see $$log"; exit 1; fi; \
	grep -q '^FAIL.*double-spacing rule' $$log || { echo "no rule failure in $$log"; exit 1; }; \
	grep -h '^FAIL\|has no double-spacing rule' $$log; \
	echo "clock-tree-check: the branch net without the rule failed, as expected"

# FLOORPLAN CHECK
# The placed design must pass, and the broken case kept with the tests must fail.
# FLOORPLAN_TARGETS gives another floorplan's utilization, aspect and die to the check.
FLOORPLAN_TARGETS ?=
FLOORPLAN_CHECK = cd $(PROJECT_DIR) && FLOORPLAN_DB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(PROJECT_DIR)/flow/config.mk $(FLOORPLAN_TARGETS)
.PHONY: floorplan-check
floorplan-check: $(FLOW_WORK)/place.done
	$(FLOORPLAN_CHECK) $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/floorplan_check.tcl > $(FLOW_WORK)/floorplan_check.log 2>&1 || { cat $(FLOW_WORK)/floorplan_check.log; exit 1; }
	grep -h '^ok\|^FAIL\|^note\|CHECK' $(FLOW_WORK)/floorplan_check.log
	if $(FLOORPLAN_CHECK) FLOORPLAN_EDIT=$(PROJECT_DIR)/tests/cases/floorplan_bad.tcl \
	    $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/floorplan_check.tcl > $(FLOW_WORK)/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; fi
	grep -h '^FAIL' $(FLOW_WORK)/floorplan_check_bad.log

# PICTURE
place-image: $(FLOW_WORK)/place.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_FILE=$(FLOW_WORK)/place.png \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/save_image.tcl > $(FLOW_WORK)/place_image.log 2>&1

layout-image: $(FLOW_WORK)/finish.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_WORK)/layout.png \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/save_image.tcl > $(FLOW_WORK)/layout_image.log 2>&1
