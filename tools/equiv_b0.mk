# B0 RTL EQUIVALENCE
# B0's macro pins differ from A1's (gated clock, ce_in high), so the top is proved with the SRAM wrappers
# as boxes, and each wrapper apart with the macro's model. The checker takes only a netlist as candidate,
# so B0 is synthesized for each proof and that netlist is proved against both RTLs.
B0_EQUIV_DIR = $(shell realpath -m $(B0_WORK))/equiv
B0_EQUIV_WALL_S ?= 600
B0_EQUIV_SYNTHESIS = TMPDIR=/tmp gatesyn
B0_EQUIV_NETLIST_TOOL = TMPDIR=/tmp yosys -q

b0_equiv_a1_files = $(addprefix $(A1_RTL_DIR)/,$(notdir $(A1_RTL_FILES)))
B0_EQUIV_CELLS = $(filter-out $(foreach macro,$(CHECKS_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib),$(EQUIV_LIBERTY))
B0_EQUIV_GATE_LIB = $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
b0_equiv_lib_flags = $(addprefix --lib ,$(B0_EQUIV_CELLS))

# Each SRAM: size, address bits, data bits, bits per proof.
B0_EQUIV_RAMS = 2048x39:11:39:1 256x128:8:128:8 256x32:8:32:8 256x64:8:64:8 64x256:6:256:32
B0_EQUIV_WRAPPERS = $(foreach ram,$(B0_EQUIV_RAMS),urpf_ram_$(word 1,$(subst :, ,$(ram))))

# The leaf and set banks (256x64) gate their clock on the stage's access (clock_enable), a pin that A1's
# wrapper lacks. Their proof assumes that clock_enable is high whenever ce is, and the top proves it.
B0_EQUIV_ACCESS_RAMS = 256x64

.PHONY: b0-rtl-equiv b0-rtl-equiv-selftest

# JOB FILES
# $(1) top, $(2) clocks, $(3) golden_x, $(4) further lines
define b0_equiv_job_text
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call equiv_list,$(B0_EQUIV_CELLS))]
mode: replace
golden_x: $(3)
coarse_cells: true
clock: [$(call equiv_list,$(2))]
threads: 1
budget_wall_s: $(B0_EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'equiv.log'
$(4)
endef

define newline


endef

# Texts are written when a recipe starts, so each file written here has a rule of its own.
$(B0_EQUIV_DIR)/folder.done:
	mkdir -p $(@D)
	touch $@

# Both clocks are listed, so the guards against pulses and crossings are off, as in the netlist jobs.
$(B0_EQUIV_DIR)/top.yaml: $(PROJECT_DIR)/tools/equiv_b0.mk | $(B0_EQUIV_DIR)/folder.done
	$(file >$@,$(call b0_equiv_job_text,$(CHECKS_TOP),$(CHECKS_CLOCKS),free,control_rule: off$(newline)hints: ['in/stages']))

# The netlist must agree with A1 whatever the model's x holds, and with B0 for some value of it, as in any
# proof of a synthesized netlist against text with x.
$(B0_EQUIV_DIR)/slice_a1.yaml: $(PROJECT_DIR)/tools/equiv_b0.mk | $(B0_EQUIV_DIR)/folder.done
	$(file >$@,$(call b0_equiv_job_text,urpf_ram_read_check,clk,free,fine_cells: golden))

$(B0_EQUIV_DIR)/slice_b0.yaml: $(PROJECT_DIR)/tools/equiv_b0.mk | $(B0_EQUIV_DIR)/folder.done
	$(file >$@,$(call b0_equiv_job_text,urpf_ram_read_check,clk,dont_care,fine_cells: golden))

B0_EQUIV_JOB_FILES = $(addprefix $(B0_EQUIV_DIR)/,top.yaml slice_a1.yaml slice_b0.yaml)

# TOP WITH THE WRAPPERS AS BOXES
# A wrapper with an access pin stands in the top's proof as a module of its B0 ports around a box of the
# A1 ports. The box's extra input carries ce & ~clock_enable, which A1's side ties low, so the proof also
# shows that the access pin covers ce in every cycle.
# $(1) size, $(2) address bits, $(3) data bits, $(4) access pin (B0) or none (A1)
define b0_equiv_access_text
// SRAM wrapper of the top's proof, around a box of A1's pins.
module urpf_ram_$(1) (
  input  wire             clk,
$(if $(4),  input  wire             clock_enable$(equiv_comma)$(newline))  input  wire             ce,
  input  wire             we,
  input  wire [$(2)-1:0]  addr,
  input  wire [$(3)-1:0]  wdata,
  output wire [$(3)-1:0]  rdata
);

  urpf_ram_$(1)_box u_box (
    .clk       (clk),
    .uncovered ($(if $(4),ce & ~clock_enable,1'b0)),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata)
  );

endmodule

// Black box of the proof.
module urpf_ram_$(1)_box (
  input  wire             clk,
  input  wire             uncovered,
  input  wire             ce,
  input  wire             we,
  input  wire [$(2)-1:0]  addr,
  input  wire [$(3)-1:0]  wdata,
  output wire [$(3)-1:0]  rdata
);
endmodule
endef

B0_EQUIV_TOP = $(B0_EQUIV_DIR)/top
b0_equiv_access_sizes = $(foreach ram,$(B0_EQUIV_RAMS),$(if $(filter $(word 1,$(subst :, ,$(ram))),$(B0_EQUIV_ACCESS_RAMS)),$(ram)))
b0_equiv_access_files = $(foreach ram,$(b0_equiv_access_sizes),$(B0_EQUIV_DIR)/access_$(1)_$(word 1,$(subst :, ,$(ram))).v)
b0_equiv_top_files = $(filter-out $(foreach size,$(B0_EQUIV_ACCESS_RAMS),%/urpf_ram_$(size).v),$(2)) \
	$(call b0_equiv_access_files,$(1))
b0_equiv_top_boxes = $(addprefix --blackbox ,$(filter-out $(addprefix urpf_ram_,$(B0_EQUIV_ACCESS_RAMS)),$(B0_EQUIV_WRAPPERS)) \
	$(foreach size,$(B0_EQUIV_ACCESS_RAMS),urpf_ram_$(size)_box))

define b0_equiv_access_rules
$(B0_EQUIV_DIR)/access_a1_$(1).v: $(PROJECT_DIR)/tools/equiv_b0.mk | $(B0_EQUIV_DIR)/folder.done
	$$(file >$$@,$$(call b0_equiv_access_text,$(1),$(2),$(3),))

$(B0_EQUIV_DIR)/access_b0_$(1).v: $(PROJECT_DIR)/tools/equiv_b0.mk | $(B0_EQUIV_DIR)/folder.done
	$$(file >$$@,$$(call b0_equiv_access_text,$(1),$(2),$(3),access))
endef
$(foreach ram,$(b0_equiv_access_sizes),$(eval $(call b0_equiv_access_rules,$(word 1,$(subst :, ,$(ram))),$(word 2,$(subst :, ,$(ram))),$(word 3,$(subst :, ,$(ram))))))

# $(1) folder, $(2) B0 RTL folder. The statuses are left in a1/status and b0/status.
b0_equiv_b0_top_files = $(addprefix $(2)/,$(notdir $(B0_RTL_FILES)))
define b0_equiv_top
	rm -rf $(1)
	mkdir -p $(1)/a1/in $(1)/b0/in
	cd $(PROJECT_DIR) && $(EQUIV_REFERENCE) --top $(CHECKS_TOP) $(b0_equiv_lib_flags) $(b0_equiv_top_boxes) \
	  -o $(1)/a1/in/reference.v $(call b0_equiv_top_files,a1,$(b0_equiv_a1_files)) \
	  > $(1)/a1/reference.log 2>&1 || { tail -n 20 $(1)/a1/reference.log; exit 1; }
	cd $(PROJECT_DIR) && $(EQUIV_REFERENCE) --top $(CHECKS_TOP) $(b0_equiv_lib_flags) $(b0_equiv_top_boxes) \
	  -o $(1)/b0/in/reference.v $(call b0_equiv_top_files,b0,$(b0_equiv_b0_top_files)) \
	  > $(1)/b0/reference.log 2>&1 || { tail -n 20 $(1)/b0/reference.log; exit 1; }
	cd $(PROJECT_DIR) && $(B0_EQUIV_SYNTHESIS) --top $(CHECKS_TOP) $(b0_equiv_lib_flags) $(b0_equiv_top_boxes) \
	  --same-polarity --stages $(1)/stages -o $(1)/netlist.v \
	  $(call b0_equiv_top_files,b0,$(b0_equiv_b0_top_files)) > $(1)/synthesis.log 2>&1 \
	  || { tail -n 20 $(1)/synthesis.log; exit 1; }
	for side in a1 b0; do \
	  cp $(1)/netlist.v $(1)/$$side/in/netlist.v; \
	  cp -r $(1)/stages $(1)/$$side/in/stages; \
	  cp $(B0_EQUIV_DIR)/top.yaml $(1)/$$side/job.yaml; \
	  cd $(1)/$$side && { start=$$(date +%s); $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; \
	    echo $$(( $$(date +%s) - start )) > seconds; }; \
	done
endef

B0_EQUIV_TOP_INPUTS = $(A1_WORK)/rtl.done $(B0_WORK)/rtl.done $(B0_EQUIV_JOB_FILES) \
	$(call b0_equiv_access_files,a1) $(call b0_equiv_access_files,b0)

$(B0_EQUIV_TOP)/done: $(B0_EQUIV_TOP_INPUTS)
	$(call b0_equiv_top,$(B0_EQUIV_TOP),$(B0_RTL_DIR))
	$(call equiv_pass,$(B0_EQUIV_TOP)/a1,b0-rtl-equiv top against A1,a1)
	$(call equiv_pass,$(B0_EQUIV_TOP)/b0,b0-rtl-equiv top against B0,b0)
	touch $@

# WRAPPERS WITH THE MACRO MODEL
# The model's read data is unknown after an idle or write cycle. A1 then holds x while B0's stopped macro
# holds its last word, so the proof compares the wrapper's read data only in the cycle after a read, where
# the model defines it. Writes are seen through later reads. A B0 wrapper with an access pin gets ce or'ed
# with a free input there.
define b0_equiv_check_text
// Read data of one SRAM wrapper, shown in the cycle after a read and zero otherwise.
module urpf_ram_read_check #(
  parameter ADDRESS_WIDTH = 8,
  parameter DATA_WIDTH    = 32,
  parameter LOW_BIT       = 0,
  parameter SLICE_WIDTH   = 8
) (
  input  wire                     clk,
  input  wire                     access,
  input  wire                     ce,
  input  wire                     we,
  input  wire [ADDRESS_WIDTH-1:0] addr,
  input  wire [DATA_WIDTH-1:0]    wdata,
  output wire [SLICE_WIDTH-1:0]   rdata
);

  wire [DATA_WIDTH-1:0] ram_rdata;
  reg                   read_q;

  always @(posedge clk)
    read_q <= ce & ~we;

  `RAM u_ram (
    .clk          (clk),
`ifdef ACCESS_PIN
    .clock_enable (ce | access),
`endif
    .ce           (ce),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (ram_rdata)
  );

  assign rdata = ram_rdata[LOW_BIT +: SLICE_WIDTH] & {SLICE_WIDTH{read_q}};

endmodule
endef

B0_EQUIV_CHECK = $(B0_EQUIV_DIR)/read_check.v
$(B0_EQUIV_CHECK): $(PROJECT_DIR)/tools/equiv_b0.mk | $(B0_EQUIV_DIR)/folder.done
	$(file >$@,$(b0_equiv_check_text))

# The checker's search gives up beyond about 2,048 register bits behind the compared outputs, so each
# proof shows a slice of the read data. The reference keeps every memory word as one register, so before
# the job its word registers and choices are split by bit and the bits that no output reads are dropped
# (a change of form only). The check's and wrapper's net names are hidden first, so that the registers
# keep the model's names, as in the netlist.
b0_equiv_prune = read_liberty -lib $(B0_EQUIV_GATE_LIB); read_verilog -icells $(1); \
	hierarchy -top urpf_ram_read_check; rename -hide w:* x:* %d w:read_q %d w:u_ram.u_macro.* %d; \
	techmap t:\$$dff; splitcells; opt_clean -purge; splitcells; opt_clean -purge; \
	write_verilog -noattr -noexpr $(2)

# At 2,048 words the search fails even on one bit of the 39-bit words, and passes on the same texts
# narrowed to a width of one bit. The 2048x39 proof therefore runs on copies of the model and both
# wrappers with one data bit, which rests on their treating every data bit alike.
B0_EQUIV_NARROWED = 2048x39
b0_equiv_narrow = sed -e 's/\[38:0\]/[0:0]/g' -e 's/{39{/{1{/g' $(1) > $(2) && ! grep -q '38:0\|{39{' $(2) \
	&& ! cmp -s $(1) $(2)

# One slice of one wrapper, in $(1). $(2) size, $(3) address bits, $(4) data bits, $(5) lowest bit,
# $(6) bits, $(7) B0 RTL folder. The statuses are left in a1/status and b0/status.
define b0_equiv_slice
	rm -rf $(1)
	mkdir -p $(1)/source $(1)/a1/in $(1)/b0/in
	$(if $(filter $(2),$(B0_EQUIV_NARROWED)), \
	  $(call b0_equiv_narrow,$(A1_RTL_DIR)/urpf_ram_$(2).v,$(1)/source/a1_wrapper.v) && \
	  $(call b0_equiv_narrow,$(7)/urpf_ram_$(2).v,$(1)/source/b0_wrapper.v) && \
	  $(call b0_equiv_narrow,$(wildcard $(PROJECT_DIR)/sim/fakeram*_$(2).v),$(1)/source/model.v) \
	  || { echo "b0-rtl-equiv: the $(2) texts could not be narrowed"; exit 1; }, \
	  cp $(A1_RTL_DIR)/urpf_ram_$(2).v $(1)/source/a1_wrapper.v && \
	  cp $(7)/urpf_ram_$(2).v $(1)/source/b0_wrapper.v && \
	  cp $(wildcard $(PROJECT_DIR)/sim/fakeram*_$(2).v) $(1)/source/model.v)
	cp $(7)/urpf_clock_gate.v $(1)/source/clock_gate.v
	cd $(1) && $(EQUIV_REFERENCE) --top urpf_ram_read_check $(b0_equiv_lib_flags) $(b0_equiv_slice_parameters) \
	  -o source/a1.v $(B0_EQUIV_CHECK) source/a1_wrapper.v source/model.v > source/a1.log 2>&1 \
	  || { tail -n 20 source/a1.log; exit 1; }
	cd $(1) && $(EQUIV_REFERENCE) --top urpf_ram_read_check $(b0_equiv_lib_flags) $(b0_equiv_slice_parameters) \
	  $(b0_equiv_access_define) -o source/b0.v $(B0_EQUIV_CHECK) source/b0_wrapper.v source/clock_gate.v \
	  source/model.v > source/b0.log 2>&1 || { tail -n 20 source/b0.log; exit 1; }
	cd $(1) && $(B0_EQUIV_SYNTHESIS) --top urpf_ram_read_check $(b0_equiv_lib_flags) $(b0_equiv_slice_parameters) \
	  $(b0_equiv_access_define) --same-polarity --mem-max-bits 100000 -o source/netlist.v \
	  $(B0_EQUIV_CHECK) source/b0_wrapper.v source/clock_gate.v source/model.v > source/synthesis.log 2>&1 \
	  || { tail -n 20 source/synthesis.log; exit 1; }
	for side in a1 b0; do \
	  cd $(1) && $(B0_EQUIV_NETLIST_TOOL) -p "$(call b0_equiv_prune,source/$$side.v,$$side/in/reference.v)" \
	    > source/prune_$$side.log 2>&1 || { tail -n 20 source/prune_$$side.log; exit 1; }; \
	  cp source/$$side.v.boxes $$side/in/reference.v.boxes; \
	  cp source/netlist.v $$side/in/netlist.v; \
	  cp $(B0_EQUIV_DIR)/slice_$$side.yaml $$side/job.yaml; \
	done
	for side in a1 b0; do \
	  cd $(1)/$$side && { start=$$(date +%s); $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; \
	    echo $$(( $$(date +%s) - start )) > seconds; }; \
	done
endef
b0_equiv_slice_parameters = -D RAM=urpf_ram_$(2) -G ADDRESS_WIDTH=$(3) -G DATA_WIDTH=$(4) \
	-G LOW_BIT=$(5) -G SLICE_WIDTH=$(6)
b0_equiv_access_define = $(if $(filter $(2),$(B0_EQUIV_ACCESS_RAMS)),-D ACCESS_PIN)

# $(1) slice folder, $(2) name printed
define b0_equiv_slice_pass
	$(call equiv_pass,$(1)/a1,$(2) against A1,$(notdir $(1)))
	$(call equiv_pass,$(1)/b0,$(2) against B0,$(notdir $(1)))
endef

# $(1) size, $(2) address bits, $(3) data bits, $(4) bits per proof
define b0_equiv_ram_rules
b0_equiv_width_$(1) = $(if $(filter $(1),$(B0_EQUIV_NARROWED)),1,$(3))
b0_equiv_lows_$(1) = $$(shell seq 0 $(4) $$$$(( $$(b0_equiv_width_$(1)) - 1 )))
B0_EQUIV_SLICES += $$(foreach low,$$(b0_equiv_lows_$(1)),$(B0_EQUIV_DIR)/ram_$(1)/bit_$$(low)/done)

$(B0_EQUIV_DIR)/ram_$(1)/bit_%/done: $(A1_WORK)/rtl.done $(B0_WORK)/rtl.done $(B0_EQUIV_CHECK) $(B0_EQUIV_JOB_FILES) \
		$(wildcard $(PROJECT_DIR)/sim/fakeram*_$(1).v)
	$$(call b0_equiv_slice,$$(@D),$(1),$(2),$$(b0_equiv_width_$(1)),$$*,$(4),$(B0_RTL_DIR))
	$$(call b0_equiv_slice_pass,$$(@D),b0-rtl-equiv $(1) bits $$*+$(4))
	touch $$@
endef
$(foreach ram,$(B0_EQUIV_RAMS),$(eval $(call b0_equiv_ram_rules,$(word 1,$(subst :, ,$(ram))),$(word 2,$(subst :, ,$(ram))),$(word 3,$(subst :, ,$(ram))),$(word 4,$(subst :, ,$(ram))))))

# TARGETS
# Every job runs on one thread, so make -j 4 runs four at once.
b0-rtl-equiv: $(B0_EQUIV_TOP)/done $(B0_EQUIV_SLICES)
	@echo "b0-rtl-equiv: the top and $(words $(B0_EQUIV_SLICES)) slices of the SRAM wrappers are equivalent to A1"

# SELF-TESTS
# Each case is a patch on a copy of B0's RTL that must be found different from A1 (exit 1): the 256x32
# wrapper's gate enabled by the write enable, on the first slice of its read data, and a set bank whose
# access pin misses the update writes, in the top.
B0_EQUIV_SELFTEST = $(B0_EQUIV_DIR)-selftest

# $(1) case name, $(2) status file, $(3) what must be found
define b0_equiv_expect_difference
	@status=$$(cat $(2)); seconds=$$(cat $(dir $(2))seconds); \
	if [ "$$status" = 1 ]; then echo "b0-rtl-equiv-selftest: $(3) was found in $$seconds s, as expected"; \
	else echo "b0-rtl-equiv-selftest: FAIL, $(1) gave exit $$status after $$seconds s where 1 was expected"; exit 1; fi
endef

# $(1) case name
define b0_equiv_selftest_copy
	rm -rf $(B0_EQUIV_SELFTEST)/$(1)
	mkdir -p $(B0_EQUIV_SELFTEST)/$(1)
	cp -r $(B0_RTL_DIR) $(B0_EQUIV_SELFTEST)/$(1)/rtl
	patch -p1 -s --no-backup-if-mismatch -d $(B0_EQUIV_SELFTEST)/$(1) < $(PROJECT_DIR)/tests/cases/$(1).patch
endef

b0-rtl-equiv-selftest: $(B0_EQUIV_TOP_INPUTS) $(B0_EQUIV_CHECK) \
		$(PROJECT_DIR)/tests/cases/b0_ram_gate_on_write.patch $(PROJECT_DIR)/tests/cases/b0_bank_access_without_write.patch
	$(call b0_equiv_selftest_copy,b0_ram_gate_on_write)
	$(call b0_equiv_slice,$(B0_EQUIV_SELFTEST)/b0_ram_gate_on_write/bit_0,256x32,8,32,0,8,$(B0_EQUIV_SELFTEST)/b0_ram_gate_on_write/rtl)
	$(call b0_equiv_expect_difference,b0_ram_gate_on_write,$(B0_EQUIV_SELFTEST)/b0_ram_gate_on_write/bit_0/a1/status,the gate enabled by we)
	$(call b0_equiv_selftest_copy,b0_bank_access_without_write)
	$(call b0_equiv_top,$(B0_EQUIV_SELFTEST)/b0_bank_access_without_write/top,$(B0_EQUIV_SELFTEST)/b0_bank_access_without_write/rtl)
	$(call b0_equiv_expect_difference,b0_bank_access_without_write,$(B0_EQUIV_SELFTEST)/b0_bank_access_without_write/top/a1/status,the access pin that misses ce)
