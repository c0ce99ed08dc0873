.PHONY: mask-changes mask-changes-bad

# mask change table of a metal-only change: release 2.0's GDS against the ECO's
MASK_OLD ?= $(FLOW_DIR)/$(DESIGN_NAME).gds
MASK_NEW ?= $(ECO_DIR)/$(DESIGN_NAME).gds
MASK_TABLE ?= $(ECO_DIR)/reports/mask_changes.rst
MASK_BAD_DIR = $(ECO_DIR)/mask_changes_bad

mask-changes:
	$(PYTHON_EXE) checks/mask_changes.py $(MASK_OLD) $(MASK_NEW) $(MASK_TABLE)

# the bad copy of the new GDS has one active shape of one tap cell moved by 1 nm
mask-changes-bad:
	@mkdir -p $(MASK_BAD_DIR)
	$(PYTHON_EXE) tests/cases/mask_move_shape.py $(MASK_NEW) $(MASK_BAD_DIR)/active_moved.gds 11/0
	$(call expect_failure,mask-changes,\
	    $(PYTHON_EXE) checks/mask_changes.py $(MASK_NEW) $(MASK_BAD_DIR)/active_moved.gds $(MASK_BAD_DIR)/mask_changes.rst,\
	    $(MASK_BAD_DIR)/check.log,^mask-changes: FAIL base layer differs: Active drawing 11/0 \(1 only in old. 1 only in new\)$$,\
	    a copy of $(MASK_NEW) with one active shape moved by 1 nm)
