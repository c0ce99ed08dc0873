# functional constraints of each speed grade, written from constraints/func.sdc.in by
# constraints/grade.py with the clk_core period in ps as the only input
GRADE_TEMPLATE := constraints/func.sdc.in
GRADE_SCRIPT := constraints/grade.py
GRADES := 1000:constraints/func.sdc 800:constraints/func_1250.sdc
GRADE_CHECK_DIR := build/checks/grades

.PHONY: constraints check-constraint-grades check-constraint-grades-bad

constraints:
	@for grade in $(GRADES); do \
	    python3 $(GRADE_SCRIPT) $${grade%%:*} $${grade#*:} && echo "written: $${grade#*:} at clk_core $${grade%%:*} ps"; \
	done

# every committed grade must be what the template gives at its period
GRADE_COMMITTED_DIR ?= .
check-constraint-grades:
	@mkdir -p $(GRADE_CHECK_DIR)
	@status=0; \
	for grade in $(GRADES); do \
	    period=$${grade%%:*}; file=$${grade#*:}; \
	    python3 $(GRADE_SCRIPT) $$period $(GRADE_CHECK_DIR)/$$(basename $$file) || { status=1; continue; }; \
	    if cmp -s $(GRADE_CHECK_DIR)/$$(basename $$file) $(GRADE_COMMITTED_DIR)/$$file; then \
	        echo "check-constraint-grades: PASS $$file is the template at clk_core $$period ps"; \
	    else \
	        echo "check-constraint-grades: FAIL $$file differs from the template at clk_core $$period ps"; \
	        diff $(GRADE_CHECK_DIR)/$$(basename $$file) $(GRADE_COMMITTED_DIR)/$$file | head -6; status=1; \
	    fi; \
	done; \
	exit $$status

# a hand edit of a committed grade, clk_div4's setup uncertainty at 100 ps, must fail
check-constraint-grades-bad:
	@mkdir -p $(GRADE_CHECK_DIR)/bad/constraints
	cp constraints/func_1250.sdc $(GRADE_CHECK_DIR)/bad/constraints/
	sed 's/-setup 120 \[get_clocks clk_div4\]/-setup 100 [get_clocks clk_div4]/' constraints/func.sdc \
	    > $(GRADE_CHECK_DIR)/bad/constraints/func.sdc
	$(call expect_failure,check-constraint-grades,$(MAKE) --no-print-directory check-constraint-grades \
	    GRADE_COMMITTED_DIR=$(GRADE_CHECK_DIR)/bad GRADE_CHECK_DIR=$(GRADE_CHECK_DIR)/bad/written,\
	    $(GRADE_CHECK_DIR)/bad.log,^check-constraint-grades: FAIL constraints/func.sdc differs,\
	    a func.sdc with clk_div4's setup uncertainty edited to 100 ps)
