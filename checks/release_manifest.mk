.PHONY: check-release-manifest check-release-manifest-bad

# a rebuild of a release from its commit, or of a layout that must stay as released, must give
# the GDS, parasitics and text views that the release's MANIFEST lists, in size and SHA-256
KEPT_RELEASE_DIR ?= $(RELEASE_DIR)
KEPT_RELEASE_MANIFEST := $(KEPT_RELEASE_DIR)/MANIFEST.rst
RELEASE_MANIFEST_CHECK = $(PYTHON_EXE) checks/release_manifest.py $(KEPT_RELEASE_MANIFEST)

check-release-manifest: $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	$(RELEASE_MANIFEST_CHECK) $(HANDOFF_DIR)

# the rebuild with one line added to the end of the functional constraints must fail on that file
MANIFEST_BAD_DIR = $(LAYOUT_DIR)/manifest_bad
MANIFEST_BAD_VIEW := $(DESIGN_NAME)_func.sdc

check-release-manifest-bad: $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	rm -rf $(MANIFEST_BAD_DIR)
	mkdir -p $(MANIFEST_BAD_DIR)
	for file in $(HANDOFF_DIR)/*; do ln -s $(CURDIR)/$$file $(MANIFEST_BAD_DIR)/; done
	rm $(MANIFEST_BAD_DIR)/$(MANIFEST_BAD_VIEW)
	{ cat $(HANDOFF_DIR)/$(MANIFEST_BAD_VIEW); echo "set_load 0.010 [get_ports mac_tvalid]"; } > $(MANIFEST_BAD_DIR)/$(MANIFEST_BAD_VIEW)
	$(call expect_failure,release-manifest,$(RELEASE_MANIFEST_CHECK) $(MANIFEST_BAD_DIR),$(MANIFEST_BAD_DIR)/check.log,^release-manifest: FAIL $(MANIFEST_BAD_DIR)/$(MANIFEST_BAD_VIEW): ,\
	    the rebuild with a line added to $(MANIFEST_BAD_VIEW))
	@test $$(grep -c "^release-manifest: FAIL .*: [0-9]* bytes" $(MANIFEST_BAD_DIR)/check.log) -eq 1 \
	    || { echo "release-manifest-bad: FAIL more than the changed view differs"; exit 1; }
