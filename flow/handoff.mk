.PHONY: handoff views

# views for chip integration
# handoff takes the flow to its final database first, views only reads what is there
HANDOFF := $(BUILD)/handoff
FINAL_FILES := $(addprefix $(RESULTS)/,6_final.odb 6_final.v 6_final.spef 6_final.gds scan_chains_final.txt)
HANDOFF_SDC := $(addprefix constraints/,func.sdc shift.sdc capture.sdc clocks.sdc ports.sdc scan.sdc)
VIEWS_RUN = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(HANDOFF)

handoff: $(STAMPS)/final.done
	$(MAKE) --no-print-directory views

views:
	@for file in $(FINAL_FILES); do \
	    test -r $$file || { echo "FAIL $$file not found, the views are built from the final database"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints

	$(VIEWS_RUN) CORNERS=slow VIEWS_LEF=1 RUN_LOG_NAME_STEM=7_views_slow run
	$(VIEWS_RUN) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast run

	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF)/
	cp $(HANDOFF_SDC) $(HANDOFF)/constraints/

	SCAN_DB=$(RESULTS)/6_final.odb SCAN_CHAINS=$(RESULTS)/scan_chains_final.txt SCAN_OUTPUT=$(HANDOFF)/scan_chains.txt \
	    $(OPENROAD) scripts/scan_description.tcl
	ls -l $(HANDOFF) $(HANDOFF)/constraints
