.PHONY: bank-drop bank-drop-bad

# static drop at the IQ banks and at the worst point of each rail, from the ir folder of a
# sign-off run and the routed DEF that it analysed
BANK_DROP_RUN ?= $(SIGNOFF_DIR)/$(notdir $(basename $(SIGNOFF_CONFIG)))
BANK_DROP_DEF ?= $(LAYOUT_DEF)
BANK_DROP_DIR = $(LAYOUT_BUILD)/checks/bank_drop
BANK_DROP = $(PYTHON_EXE) checks/bank_drop.py --def $(BANK_DROP_DEF) --lef $(MACRO_LEFS)

bank-drop:
	@mkdir -p $(BANK_DROP_DIR)
	$(BANK_DROP) --ir $(BANK_DROP_RUN)/ir | tee $(BANK_DROP_DIR)/report.txt
	@grep -q "^bank-drop: PASS" $(BANK_DROP_DIR)/report.txt

# copies of the ir folder: one whose VDD voltages lack IQ bank 0's own node, one with a voltage
# line cut short
bank-drop-bad:
	rm -rf $(BANK_DROP_DIR)/bad && mkdir -p $(BANK_DROP_DIR)/bad/missing $(BANK_DROP_DIR)/bad/short
	for case in missing short; do \
	    ln -s $(abspath $(BANK_DROP_RUN))/ir/VDD.log $(abspath $(BANK_DROP_RUN))/ir/VSS.log \
	        $(abspath $(BANK_DROP_RUN))/ir/VSS.voltage.csv $(BANK_DROP_DIR)/bad/$$case/; \
	done
	awk -F, '$$1 == "u_buffer.u_iq_bank0.u_macro" { dropped++; next } { print } END { exit dropped != 1 }' \
	    $(BANK_DROP_RUN)/ir/VDD.voltage.csv > $(BANK_DROP_DIR)/bad/missing/VDD.voltage.csv
	awk -F, -v OFS=, 'NR == 3 { NF = 5 } { print }' $(BANK_DROP_RUN)/ir/VDD.voltage.csv > $(BANK_DROP_DIR)/bad/short/VDD.voltage.csv
	$(call expect_failure,bank-drop,$(BANK_DROP) --ir $(BANK_DROP_DIR)/bad/missing,\
	    $(BANK_DROP_DIR)/bad/missing.log,^bank-drop: FAIL a bank has no node of its own,VDD voltages without IQ bank 0)
	$(call expect_failure,bank-drop,$(BANK_DROP) --ir $(BANK_DROP_DIR)/bad/short,\
	    $(BANK_DROP_DIR)/bad/short.log,^bank-drop: FAIL unread line 3 ,a VDD voltage line without its voltage)
