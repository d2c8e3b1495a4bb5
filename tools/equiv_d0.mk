# D0 RTL EQUIVALENCE
# At A0's sizes and with scan_en low, every macro pin of D0 is driven as in B0, so the whole design is proved
# flat, with the macros as boxes compared at their pins. The checker takes only a netlist as candidate, so
# D0 is synthesized at those sizes and the netlist is proved against D0's RTL and against B0's.
D0_EQUIV_DIR = $(shell realpath -m $(PROJECT_DIR)/build)/d0-equiv
D0_EQUIV_PARAMETERS = -G DEEP_NODES=64 -G LEAVES=4096
D0_EQUIV_THREADS ?= 2
D0_EQUIV_WALL_S ?= 900
D0_EQUIV_TIMEOUT_S ?= 1200
D0_EQUIV_SYNTHESIS = $(B0_EQUIV_SYNTHESIS) --threads 4
d0_equiv_lib_flags = $(addprefix --lib ,$(EQUIV_LIBERTY))

# The 256x256 wrapper serves only 256 nodes, and no library of the check holds its macro.
D0_EQUIV_RTL_FILES := $(filter-out %/urpf_ram_256x256.v, \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design_d0.json"))["files"]))'))

.PHONY: d0-rtl-equiv d0-rtl-equiv-selftest

# REFERENCES
$(D0_EQUIV_DIR)/reference/b0.v: $(B0_WORK)/rtl.done
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && $(EQUIV_REFERENCE) --top $(CHECKS_TOP) $(d0_equiv_lib_flags) -o $@ $(B0_RTL_FILES) \
	  > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(D0_EQUIV_DIR)/reference/d0.v: $(D0_WORK)/rtl.done
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && $(EQUIV_REFERENCE) --top $(CHECKS_TOP) $(d0_equiv_lib_flags) $(D0_EQUIV_PARAMETERS) \
	  -o $@ $(D0_EQUIV_RTL_FILES) > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# SYNTHESIS AT A0'S SIZES
# $(1) folder, $(2) RTL files
define d0_equiv_synthesis
	rm -rf $(1)
	mkdir -p $(1)
	cd $(PROJECT_DIR) && $(D0_EQUIV_SYNTHESIS) --top $(CHECKS_TOP) $(d0_equiv_lib_flags) $(D0_EQUIV_PARAMETERS) \
	  --same-polarity --stages $(1)/stages -o $(1)/netlist.v $(2) > $(1)/synthesis.log 2>&1 \
	  || { tail -n 20 $(1)/synthesis.log; exit 1; }
endef

$(D0_EQUIV_DIR)/synth/netlist.v: $(D0_WORK)/rtl.done
	$(call d0_equiv_synthesis,$(@D),$(D0_EQUIV_RTL_FILES))

# JOBS
# The jobs of equiv.mk, with this folder's stages, fewer threads and scan_en held low. The time-out stops a
# run that outlasts its own budget, and any exit but 0 fails.
d0_equiv_jobs = $(D0_EQUIV_DIR)/against_d0/done $(D0_EQUIV_DIR)/against_b0/done
$(d0_equiv_jobs): private CHECKS_STAGES = $(D0_EQUIV_DIR)/synth/stages
$(d0_equiv_jobs): private EQUIV_THREADS = $(D0_EQUIV_THREADS)
$(d0_equiv_jobs): private EQUIV_WALL_S = $(D0_EQUIV_WALL_S)
$(d0_equiv_jobs): private EQUIV = TMPDIR=/tmp timeout $(D0_EQUIV_TIMEOUT_S) eqcheck

$(D0_EQUIV_DIR)/against_%/done: $(D0_EQUIV_DIR)/reference/%.v $(D0_EQUIV_DIR)/synth/netlist.v \
		$(PROJECT_DIR)/tools/equiv.yaml.in
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(D0_EQUIV_DIR)/synth/netlist.v $(@D)/in/netlist.v
	$(call equiv_job,$(@D),$<,scan_en: 0)
	$(call equiv_pass,$(@D),d0-rtl-equiv netlist against $*,64 nodes and 4096 leaves)
	touch $@

d0-rtl-equiv: $(d0_equiv_jobs)
	@echo "d0-rtl-equiv: D0 at 64 nodes and 4,096 leaves, with scan_en low, is equivalent to B0"

# SELF-TEST
# A copy of D0 whose leaf banks gate their clock on writes alone must be found different from B0 (exit 1).
# A gate that misses only the update's writes ends with no answer instead, because the checker finds no
# trace that reaches a write from power-up.
D0_EQUIV_SELFTEST = $(D0_EQUIV_DIR)/selftest
d0_equiv_selftest_files = $(patsubst $(D0_RTL_DIR)/%,$(D0_EQUIV_SELFTEST)/rtl/%, \
	$(abspath $(addprefix $(PROJECT_DIR)/,$(D0_EQUIV_RTL_FILES))))

$(D0_EQUIV_SELFTEST)/done: private CHECKS_STAGES = $(D0_EQUIV_SELFTEST)/synth/stages
$(D0_EQUIV_SELFTEST)/done: private EQUIV_THREADS = $(D0_EQUIV_THREADS)
$(D0_EQUIV_SELFTEST)/done: private EQUIV_WALL_S = $(D0_EQUIV_WALL_S)
$(D0_EQUIV_SELFTEST)/done: private EQUIV = TMPDIR=/tmp timeout $(D0_EQUIV_TIMEOUT_S) eqcheck

$(D0_EQUIV_SELFTEST)/done: $(D0_EQUIV_DIR)/reference/b0.v $(D0_WORK)/rtl.done $(PROJECT_DIR)/tools/equiv.yaml.in
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(D0_RTL_DIR) $(@D)/rtl
	sed -i 's/stage_access = read | write;/stage_access = write;/' $(@D)/rtl/urpf_leaf_stage.v
	! cmp -s $(@D)/rtl/urpf_leaf_stage.v $(D0_RTL_DIR)/urpf_leaf_stage.v \
	  || { echo "d0-rtl-equiv-selftest: the leaf stage could not be changed"; exit 1; }
	$(call d0_equiv_synthesis,$(@D)/synth,$(d0_equiv_selftest_files))
	mkdir -p $(@D)/job/in
	cp $(@D)/synth/netlist.v $(@D)/job/in/netlist.v
	$(call equiv_job,$(@D)/job,$<,scan_en: 0)
	@status=$$(cat $(@D)/job/status); seconds=$$(cat $(@D)/job/seconds); \
	if [ "$$status" = 1 ]; then echo "d0-rtl-equiv-selftest: the leaf gate that misses reads was found in $$seconds s, as expected"; \
	else echo "d0-rtl-equiv-selftest: FAIL, exit $$status after $$seconds s where 1 was expected"; exit 1; fi
	touch $@

d0-rtl-equiv-selftest: $(D0_EQUIV_SELFTEST)/done
