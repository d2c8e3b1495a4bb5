PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
include $(PROJECT_DIR)/tools/tools.mk

# RUN FOLDERS
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/urpf/base
FLOW_NETLIST = $(FLOW_WORK)/synth/urpf.v
FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')

# The platform sets its own list, so the flow's list is given on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth floorplan place place-image flow-clean

# SYNTHESIS
synth: $(FLOW_WORK)/synth.done
$(FLOW_WORK)/synth.done: $(addprefix $(PROJECT_DIR)/,$(RTL_FILES)) $(PROJECT_DIR)/tools/synth.tcl $(FLOW_SDC) $(PROJECT_DIR)/flow/config.mk
	mkdir -p $(FLOW_WORK)/synth $(FLOW_RESULTS)
	cd $(PROJECT_DIR) && $(SYNTHESIS) $(FLOW_WORK)/synth $(FLOW_SDC) $(SYNTH_THREADS) $(RTL_FILES) > $(FLOW_WORK)/synth/synth.log 2>&1
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth
	touch $@

# FLOORPLAN
# Starting utilization counts cells, spares, taps and macros over the core.
CORE_UTILIZATION_TARGET ?= 52
CORE_ASPECT ?= 1.4
FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk core_size.tcl scan_swap.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl)
floorplan: $(FLOW_WORK)/floorplan.done
$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/synth.done $(FLOORPLAN_SCRIPTS)
	cd $(FLOW_RESULTS) && CORE_UTILIZATION_TARGET=$(CORE_UTILIZATION_TARGET) CORE_ASPECT=$(CORE_ASPECT) \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/core_size.tcl > $(FLOW_WORK)/core_size.log 2>&1
	cp $(FLOW_RESULTS)/core_area.mk $(FLOW_WORK)/core_area.mk
	$(LAYOUT_FLOW) do-floorplan
	touch $@

# PLACEMENT
PLACE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,spares_and_scan.tcl repair_place.tcl write_placed.tcl report_place.tcl)
place: $(FLOW_WORK)/place.done
$(FLOW_WORK)/place.done: $(FLOW_WORK)/floorplan.done $(PLACE_SCRIPTS)
	$(LAYOUT_FLOW) do-place
	cd $(FLOW_RESULTS) && $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/report_place.tcl > $(FLOW_WORK)/place_report.txt 2>&1
	touch $@

flow-clean:
	rm -rf $(FLOW_WORK)

# FLOORPLAN CHECK
# The placed design must pass, and the broken case kept with the tests must fail.
FLOORPLAN_CHECK = cd $(PROJECT_DIR) && FLOORPLAN_DB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(PROJECT_DIR)/flow/config.mk
.PHONY: floorplan-check
floorplan-check: $(FLOW_WORK)/place.done
	$(FLOORPLAN_CHECK) $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/floorplan_check.tcl > $(FLOW_WORK)/floorplan_check.log 2>&1 || { cat $(FLOW_WORK)/floorplan_check.log; exit 1; }
	grep -h '^ok\|^FAIL\|CHECK' $(FLOW_WORK)/floorplan_check.log
	if $(FLOORPLAN_CHECK) FLOORPLAN_EDIT=$(PROJECT_DIR)/tests/cases/floorplan_bad.tcl \
	    $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/floorplan_check.tcl > $(FLOW_WORK)/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; fi
	grep -h '^FAIL' $(FLOW_WORK)/floorplan_check_bad.log

# PICTURE
place-image: $(FLOW_WORK)/place.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_FILE=$(FLOW_WORK)/place.png \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/save_image.tcl > $(FLOW_WORK)/place_image.log 2>&1
