# HAND-OFF VIEWS
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_LAYOUT = $(FLOW_WORK)/gds.done
VIEWS_SCRIPT = $(PROJECT_DIR)/flow/views.tcl
VIEWS_SOURCES := $(call source_stamp,$(VIEWS_WORK)/stamps/script,$(VIEWS_SCRIPT))
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/urpf,.gds .lef .v .spef $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc))
VIEWS_SESSION = cd $(VIEWS_WORK) && FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_DB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(FLOW_RESULTS)/6_final.spef

$(VIEWS_DIR)/%: LAYOUT_THREADS = $(VIEWS_THREADS)

.PHONY: views views-check views-selftest

views: $(VIEWS_FILES)
	$(views_check)

$(VIEWS_WORK):
	mkdir -p $@

# COPIES OF THE ROUTED LAYOUT
# The platform has one set of extraction rules, so one parasitics file serves every corner.
$(VIEWS_DIR)/urpf.gds: $(VIEWS_LAYOUT) | $(VIEWS_WORK)
	cp $(FLOW_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/urpf.v: $(VIEWS_LAYOUT) | $(VIEWS_WORK)
	cp $(FLOW_RESULTS)/6_final.v $@

$(VIEWS_DIR)/urpf.spef: $(VIEWS_LAYOUT) | $(VIEWS_WORK)
	cp $(FLOW_RESULTS)/6_final.spef $@

# ABSTRACT
$(VIEWS_DIR)/urpf.lef: $(VIEWS_LAYOUT) $(VIEWS_SOURCES) | $(VIEWS_WORK)
	$(VIEWS_SESSION) VIEWS_STEP=abstract $(LAYOUT_SCRIPT) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/abstract.log 2>&1

# TIMING MODELS
# OpenSTA's model writer counts an input's driving cell into the arcs, the clock port's too
# (19 ps on clk_core at SS), so the models are written from a copy of the functional
# constraints without set_driving_cell.
$(VIEWS_WORK)/model.sdc: $(call source_stamp,$(VIEWS_WORK)/stamps/model_sdc,$(FLOW_SDC)) | $(VIEWS_WORK)
	grep -v 'set_driving_cell' $(FLOW_SDC) > $@

$(VIEWS_DIR)/urpf_%.lib: $(VIEWS_LAYOUT) $(VIEWS_SOURCES) $(VIEWS_WORK)/model.sdc
	$(VIEWS_SESSION) VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/model.sdc \
	  $(LAYOUT_SCRIPT) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/model_$*.log 2>&1

# MODE CONSTRAINTS
# Written at SS with the port references resolved, so that they need no helper.
VIEWS_MODE_SDC_func ?= $(PROJECT_DIR)/constraints/func.sdc
VIEWS_MODE_SDC_shift ?= $(PROJECT_DIR)/constraints/shift.sdc

define views_mode_rule
$(VIEWS_DIR)/urpf_$(1).sdc: $(VIEWS_LAYOUT) $(call source_stamp,$(VIEWS_WORK)/stamps/mode_$(1),$(VIEWS_SCRIPT) $(VIEWS_MODE_SDC_$(1))) | $(VIEWS_WORK)
	$$(VIEWS_SESSION) VIEWS_STEP=constraints VIEWS_CORNER=SS VIEWS_MODE=$(1) VIEWS_SDC=$(VIEWS_MODE_SDC_$(1)) \
	  $$(LAYOUT_SCRIPT) $$(VIEWS_SCRIPT) > $$(VIEWS_WORK)/constraints_$(1).log 2>&1
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode_rule,$(mode))))

# VIEW CHECK
# $(1) is the folder of the views, $(2) the log.
define views_check_run
	mkdir -p $(dir $(2)) && cd $(dir $(2)) && VIEWS_CHECK_DIR=$(1) VIEWS_CHECK_NETLIST=$(FLOW_RESULTS)/6_final.v \
	  VIEWS_CHECK_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  openroad -threads 1 -no_init -exit $(PROJECT_DIR)/checks/views_check.tcl > $(2) 2>&1
endef

define views_check
	@$(call views_check_run,$(VIEWS_DIR),$(VIEWS_WORK)/check/views_check.log); \
	status=$$?; grep -h '^ok\|^FAIL\|^VIEWS' $(VIEWS_WORK)/check/views_check.log; \
	grep -q '^VIEWS PASS' $(VIEWS_WORK)/check/views_check.log && exit $$status; exit 1
endef

views-check:
	$(views_check)

# The check must fail on a copy of the views whose abstract lacks lkup_family and whose FF
# model is the SS one.
VIEWS_BAD = $(PROJECT_DIR)/build/views-test
views-selftest: $(VIEWS_FILES)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	cp $(VIEWS_DIR)/urpf_SS.lib $(VIEWS_DIR)/urpf_TT.lib $(VIEWS_BAD)/
	sed '/^  PIN lkup_family$$/,/^  END lkup_family$$/d' $(VIEWS_DIR)/urpf.lef > $(VIEWS_BAD)/urpf.lef
	sed 's/urpf_SS/urpf_FF/' $(VIEWS_DIR)/urpf_SS.lib > $(VIEWS_BAD)/urpf_FF.lib
	@if $(call views_check_run,$(VIEWS_BAD),$(VIEWS_BAD)/check/views_check.log); then \
	  echo "views check passed bad views"; exit 1; fi
	@grep -h '^FAIL' $(VIEWS_BAD)/check/views_check.log
	@grep -q '^FAIL abstract lacks' $(VIEWS_BAD)/check/views_check.log
	@grep -q '^FAIL clock to vrd_pass' $(VIEWS_BAD)/check/views_check.log
	@echo "views-selftest: the bad views failed, as expected"
