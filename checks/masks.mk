.PHONY: mask-changes mask-changes-bad eco-picture-trial

# mask change table of a metal-only change: release 2.0's GDS against the ECO's
MASK_OLD ?= $(FLOW_DIR)/$(DESIGN_NAME).gds
MASK_NEW ?= $(ECO_FLOW)/$(DESIGN_NAME).gds
MASK_TABLE ?= $(ECO_FLOW)/reports/mask_changes.rst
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

# picture of the region that a metal-only change touches, from its routed DEF and the lists of its
# used spares, moved tie cells and rerouted nets; the lists of tests/cases are made by hand
ECO_PICTURE_DEF ?= $(ROUTED_DEF)
ECO_PICTURE_SPARES ?= tests/cases/eco_picture_spares.txt
ECO_PICTURE_TIES ?= tests/cases/eco_picture_ties.txt
ECO_PICTURE_NETS ?= tests/cases/eco_picture_nets.txt
ECO_PICTURE ?= $(ECO_DIR)/eco_region_trial.png

eco-picture-trial:
	@mkdir -p $(dir $(ECO_PICTURE))
	$(PYTHON_EXE) flow/eco_picture.py $(ECO_PICTURE_DEF) $(ECO_PICTURE) $(ECO_PICTURE_SPARES) $(ECO_PICTURE_TIES) \
	    $(ECO_PICTURE_NETS)
	@size=$$(stat -c %s $(ECO_PICTURE)); echo "eco-picture-trial: $(ECO_PICTURE), $$size bytes"; \
	    [ $$size -le 409600 ] || { echo "eco-picture-trial: FAIL the picture is over 400 kB"; exit 1; }
