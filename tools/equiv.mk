ifndef EQUIV_MK
EQUIV_MK := 1
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
ifndef LAYOUT_SCRIPT
include $(PROJECT_DIR)/tools/tools.mk
endif

# DESIGN
design_field = $(shell python3 -c 'import json; design = json.load(open("$(PROJECT_DIR)/design.json")); print($(1))')
CHECKS_TOP := $(call design_field,design["top"])
RTL_FILES ?= $(call design_field," ".join(design["files"]))
CHECKS_CLOCKS := $(call design_field," ".join(clock["port"] for clock in design["clocks"]))
CHECKS_MACROS := $(call design_field," ".join(design["macros"]))
CHECKS_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
CHECKS_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# RUN FOLDERS
# The equivalence checker refuses paths through a symbolic link, and build/ is one.
CHECKS_DIR ?= $(or $(realpath $(PROJECT_DIR)/build),$(PROJECT_DIR)/build)/checks
CHECKS_SYNTH_NETLIST = $(CHECKS_DIR)/synth/$(CHECKS_TOP).v
CHECKS_STAGES = $(CHECKS_DIR)/synth/stages
PLACED_DEF ?= $(or $(FLOW_RESULTS),$(PROJECT_DIR)/build/flow/results/asap7/urpf/base)/3_place.def
PLACED_NETLIST ?= $(CHECKS_DIR)/placed/$(CHECKS_TOP).v

# EQUIVALENCE CHECK
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV = TMPDIR=/tmp eqcheck
EQUIV_REFERENCE = TMPDIR=/tmp gatesyn ref
EQUIV_SYNTHESIS = TMPDIR=/tmp gatesyn $(PROJECT_DIR)/tools/synth_stages.tcl

# The slow-corner libraries of synthesis. The checker reads only their functions.
EQUIV_LIB_DIR = $(CHECKS_PLATFORM_DIR)/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT, \
	$(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz)) \
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
	$(foreach macro,$(CHECKS_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(1))))

.PHONY: equiv-synth equiv-placed equiv-selftest

# SYNTHESIS WITH STAGES
# The same run as the flow's synthesis, which also writes the inner stages that guide the proof.
$(CHECKS_SYNTH_NETLIST): $(addprefix $(PROJECT_DIR)/,$(RTL_FILES)) $(CHECKS_SDC) \
		$(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/synth_stages.tcl
	rm -rf $(CHECKS_DIR)/synth
	mkdir -p $(CHECKS_DIR)/synth
	cd $(PROJECT_DIR) && $(EQUIV_SYNTHESIS) $(CHECKS_STAGES) $(CHECKS_DIR)/synth $(CHECKS_SDC) $(EQUIV_THREADS) \
	  $(RTL_FILES) > $(CHECKS_DIR)/synth/synth.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/synth/synth.log; exit 1; }

# REFERENCES
# The RTL as written, and without the scan outputs, which only the stitched netlist drives.
$(CHECKS_DIR)/reference/functional.v: $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
	mkdir -p $(dir $@)
	cd $(PROJECT_DIR) && $(EQUIV_REFERENCE) --top $(CHECKS_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --findings $@.findings -o $@ $(RTL_FILES) > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(CHECKS_DIR)/reference/no_scan_out.v: $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
	mkdir -p $(dir $@)
	cd $(PROJECT_DIR) && $(EQUIV_REFERENCE) --top $(CHECKS_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --remove-port scan_out --findings $@.findings -o $@ $(RTL_FILES) > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# PLACED NETLIST
$(PLACED_NETLIST): LAYOUT_THREADS = $(EQUIV_THREADS)
$(PLACED_NETLIST): $(PLACED_DEF) $(PROJECT_DIR)/checks/write_netlist.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(CHECKS_PLATFORM_DIR) CHECKS_MACROS='$(CHECKS_MACROS)' CHECKS_DEF=$(PLACED_DEF) CHECKS_NETLIST=$@ \
	  $(LAYOUT_SCRIPT) $(PROJECT_DIR)/checks/write_netlist.tcl > $(dir $@)write_netlist.log 2>&1 \
	  || { tail -n 20 $(dir $@)write_netlist.log; exit 1; }

# JOBS
# A job runs in its own folder with every input one level below it. $(1) is the folder, $(2) the
# reference, $(3) the constants held. The netlist is copied to $(1)/in/netlist.v beforehand.
# With EQUIV_FROM_RESET=1 both designs start from the two resets held for four ticks, rather than
# from any power-up state; a difference that only a long run from reset shows is then found.
# EQUIV_REGISTER_MAP, where given, lists RTL registers that a layout change moved to another
# cell (register, tab, instance); the synthesis register map in the hints then points at that cell.
define equiv_job
	mkdir -p $(1)/in
	cp $(2) $(1)/in/reference.v
	cp $(2).boxes $(1)/in/reference.v.boxes
	rm -rf $(1)/in/stages
	cp -r $(CHECKS_STAGES) $(1)/in/stages
	$(if $(EQUIV_REGISTER_MAP),awk -F '\t' -v OFS='\t' 'NR == FNR { cell[$$1] = $$2; next } \
	  $$2 == "kept" && ($$1 in cell) { $$3 = cell[$$1]; moved++ } { print } \
	  END { if (moved != length(cell)) exit 1 }' $(EQUIV_REGISTER_MAP) $(CHECKS_STAGES)/ladder.txt \
	  > $(1)/in/stages/ladder.txt || { echo "$(EQUIV_REGISTER_MAP) names a register that synthesis did not keep"; exit 1; })
	sed -e "s|@TOP@|$(CHECKS_TOP)|" \
	  -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(CHECKS_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(3)|" \
	  -e "s|@RESET@|$(if $(filter 1,$(EQUIV_FROM_RESET)),reset: {rst_core_n: 0$(equiv_comma) rst_ctrl_n: 0}\nreset_cycles: 4,)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  $(PROJECT_DIR)/tools/equiv.yaml.in > $(1)/job.yaml
	cd $(1) && { start=$$(date +%s); $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; \
	  echo $$(( $$(date +%s) - start )) > seconds; }
	@grep -h 'Verdict' $(1)/run.log | tail -n 1 | sed 's/^.*Verdict/Verdict/' | cut -c 1-160
endef

# Only exit 0 is a pass. 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or a
# failed run.
define equiv_pass
	@status=$$(cat $(1)/status); seconds=$$(cat $(1)/seconds); \
	if [ "$$status" = 0 ]; then echo "$(2): equivalent in $$seconds s ($(3))"; \
	else echo "$(2): FAIL, exit $$status after $$seconds s ($(3)), see $(1)/run.log"; exit 1; fi
endef

# SYNTHESIZED NETLIST
EQUIV_SYNTH_INPUT = $(or $(NETLIST),$(CHECKS_SYNTH_NETLIST))

equiv-synth: $(EQUIV_SYNTH_INPUT) $(CHECKS_SYNTH_NETLIST) $(CHECKS_DIR)/reference/functional.v
	rm -rf $(CHECKS_DIR)/equiv-synth
	mkdir -p $(CHECKS_DIR)/equiv-synth/in
	cp $(EQUIV_SYNTH_INPUT) $(CHECKS_DIR)/equiv-synth/in/netlist.v
	$(call equiv_job,$(CHECKS_DIR)/equiv-synth,$(CHECKS_DIR)/reference/functional.v,)
	$(call equiv_pass,$(CHECKS_DIR)/equiv-synth,equiv-synth,$(EQUIV_SYNTH_INPUT))

# PLACED NETLIST
# Scan is compared in functional mode, with scan_en held low and the scan outputs taken off both sides.
# EQUIV_HOLD, where given, holds more input bits for the whole run (name=value words, one bit each); a
# difference found so is a difference without them too.
equiv_held = $(foreach bit,$(EQUIV_HOLD),$(equiv_comma) '$(word 1,$(subst =, ,$(bit)))': $(word 2,$(subst =, ,$(bit))))
EQUIV_PLACED_INPUT = $(or $(NETLIST),$(PLACED_NETLIST))

equiv-placed: $(EQUIV_PLACED_INPUT) $(CHECKS_SYNTH_NETLIST) $(CHECKS_DIR)/reference/no_scan_out.v
	rm -rf $(CHECKS_DIR)/equiv-placed
	mkdir -p $(CHECKS_DIR)/equiv-placed/in
	tclsh $(PROJECT_DIR)/checks/drop_output.tcl $(EQUIV_PLACED_INPUT) $(CHECKS_DIR)/equiv-placed/in/netlist.v \
	  $(CHECKS_TOP) scan_out
	$(call equiv_job,$(CHECKS_DIR)/equiv-placed,$(CHECKS_DIR)/reference/no_scan_out.v,scan_en: 0$(equiv_held))
	$(call equiv_pass,$(CHECKS_DIR)/equiv-placed,equiv-placed,$(EQUIV_PLACED_INPUT))

# SELF-TEST
# The synthesized netlist with one gate changed must be found different (exit 1).
equiv-selftest: $(CHECKS_SYNTH_NETLIST) $(CHECKS_DIR)/reference/functional.v
	rm -rf $(CHECKS_DIR)/equiv-selftest
	mkdir -p $(CHECKS_DIR)/equiv-selftest/in
	tclsh $(PROJECT_DIR)/checks/change_gate.tcl $(CHECKS_SYNTH_NETLIST) $(CHECKS_DIR)/equiv-selftest/in/netlist.v
	$(call equiv_job,$(CHECKS_DIR)/equiv-selftest,$(CHECKS_DIR)/reference/functional.v,)
	@status=$$(cat $(CHECKS_DIR)/equiv-selftest/status); seconds=$$(cat $(CHECKS_DIR)/equiv-selftest/seconds); \
	if [ "$$status" = 1 ]; then echo "equiv-selftest: the changed gate was found in $$seconds s, as expected"; \
	else echo "equiv-selftest: FAIL, exit $$status after $$seconds s where 1 was expected"; exit 1; fi

endif
