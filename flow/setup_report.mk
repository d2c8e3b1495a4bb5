# WORST SETUP ENDPOINTS AT B0
# At SS with sign-off's SS parasitics, so after signoff-run. The layout is timed twice: with A0's constraints, whose
# slack is projected to B0, and with B0's own. Every endpoint must get the same B0 slack from both, within
# SETUP_TOLERANCE ps. SETUP_DB and SETUP_SPEF can name B0's layout instead.
SETUP_DIR ?= $(PROJECT_DIR)/build/setup-report
SETUP_DB ?= $(FLOW_RESULTS)/6_final.def
SETUP_SPEF ?= $(PROJECT_DIR)/build/signoff/urpf/parasitics/SS.spef
SETUP_THREADS ?= 4
SETUP_TOLERANCE ?= 2
SETUP_RUNS = projected:constraints/func.sdc:b0 timed:constraints/b0/func.sdc:none

setup-report: LAYOUT_THREADS = $(SETUP_THREADS)

.PHONY: setup-report
setup-report:
	@mkdir -p $(SETUP_DIR)
	@for run in $(SETUP_RUNS); do \
	  name=$${run%%:*}; sdc=$${run#*:}; sdc=$${sdc%:*}; project=$${run##*:}; \
	  FLOW_HOME=$(FLOW_HOME) SETUP_DB=$(SETUP_DB) SETUP_SDC=$(PROJECT_DIR)/$$sdc SETUP_SPEF=$(SETUP_SPEF) \
	    SETUP_COUNT=20 SETUP_PROJECT=$$project SETUP_LIST=$(SETUP_DIR)/endpoints_$$name.tsv \
	    $(TIMING_SCRIPT) $(PROJECT_DIR)/flow/report_setup.tcl > $(SETUP_DIR)/setup_$$name.txt 2>&1 \
	    || { grep -h 'SETUP REPORT FAIL' $(SETUP_DIR)/setup_$$name.txt || tail -n 5 $(SETUP_DIR)/setup_$$name.txt; exit 1; }; \
	  tail -n 1 $(SETUP_DIR)/setup_$$name.txt | grep -q '^SETUP REPORT DONE' || exit 1; \
	  echo "setup-report $$name:"; sed -n '/^constraints /,/^SETUP REPORT/p' $(SETUP_DIR)/setup_$$name.txt; \
	done
	@awk -F '\t' -v tolerance=$(SETUP_TOLERANCE) ' \
	  FNR == NR { timed[$$1] = $$2; next } \
	  { seen++; if (!($$1 in timed)) { missing++; next } \
	    difference = $$2 - timed[$$1]; if (difference < 0) difference = -difference; \
	    if (difference > worst) { worst = difference; where = $$1 } delete timed[$$1] } \
	  END { for (end in timed) missing++; \
	    printf "setup-report cross-check: %d endpoints, %d in one run only, largest difference %.3f ps %s\n", \
	      seen, missing, worst, where; \
	    exit (seen == 0 || missing > 0 || worst > tolerance) }' \
	  $(SETUP_DIR)/endpoints_timed.tsv $(SETUP_DIR)/endpoints_projected.tsv
