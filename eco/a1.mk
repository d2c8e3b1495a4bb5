# A1 RTL
# A1 is A0's RTL with eco/a1.patch applied to a copy.
A1_WORK ?= $(PROJECT_DIR)/build/a1
A1_RTL_DIR = $(A1_WORK)/rtl

.PHONY: a1-rtl
a1-rtl: $(A1_WORK)/rtl.done
$(A1_WORK)/rtl.done: $(PROJECT_DIR)/eco/a1.patch $(wildcard $(PROJECT_DIR)/rtl/*.v)
	rm -rf $(A1_RTL_DIR)
	mkdir -p $(A1_WORK)
	cp -r $(PROJECT_DIR)/rtl $(A1_RTL_DIR)
	patch -p1 -s --no-backup-if-mismatch -d $(A1_WORK) < $(PROJECT_DIR)/eco/a1.patch
	touch $@
