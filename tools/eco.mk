# METAL-ONLY ECO OF THE TOP
# The revision's own results are only read. The ECO writes the variant <revision>_eco, where the flow's final
# report and GDS merge then run as in the revision's own layout.
ECO_LAYOUT_THREADS := 4
eco_NAME    = mau_top
eco_VARIANT = $(TOP_VARIANT)_eco
eco_NETLIST = $(top_NETLIST)
ECO_RESULTS = $(call layout_results,eco)
ECO_STAMP   = $(call layout_work,eco)/eco-$(TOP_VARIANT).sha
ECO_SCRIPTS = $(LAYOUT_ROOT)/eco/r28_edits.tcl $(LAYOUT_ROOT)/eco/r28_layout.tcl

# The ECO is redone when its scripts or the thread count change, or when the revision is laid out again.
$(ECO_STAMP): FORCE
	$(call content_stamp,$(ECO_SCRIPTS),$(eco_VARIANT) $(ECO_LAYOUT_THREADS))

# The run target pipes the log through tee, which hides laypnr's exit status, so the database is removed
# first and has to be there afterwards. The revision's constraints and chain table, which the ECO keeps, go
# beside the results for the views and the hand-off.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMP) $(addprefix $(TOP_RESULTS)/6_final.,odb sdc spef)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(call layout_orfs,eco,run RUN_SCRIPT=$(LAYOUT_ROOT)/eco/r28_layout.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_ODB=../$(TOP_VARIANT)/6_final.odb ECO_START_SDC=../$(TOP_VARIANT)/6_final.sdc \
	  ECO_START_SPEF=../$(TOP_VARIANT)/6_final.spef) \
	  > $(call layout_work,eco)/eco-$(TOP_VARIANT).log 2>&1
	grep -E '^(ECO|worst slack|tns|\[ERROR)' $(call layout_work,eco)/eco-$(TOP_VARIANT).log
	test -f $@ && test -f $(ECO_RESULTS)/eco_changes.tsv
	cp $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(TOP_STAGE_VIEWS)
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(call layout_orfs,eco,do-6_report do-gds) > $(call layout_work,eco)/eco-$(TOP_VARIANT)-final.log 2>&1 \
	  || { tail -20 $(call layout_work,eco)/eco-$(TOP_VARIANT)-final.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	for view in odb def v spef sdc gds; do test -f $(ECO_RESULTS)/6_final.$$view || exit 1; done

$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds: LAYOUT_THREADS = $(ECO_LAYOUT_THREADS)

eco-layout: eco-rtl $(ECO_RESULTS)/6_final.gds
	cut -f1-6 $(ECO_RESULTS)/eco_changes.tsv | grep -E '^(record|spare)'

.PHONY: eco-layout
