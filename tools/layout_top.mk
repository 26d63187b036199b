# TOP LAYOUT
# The top's steps through the same ORFS call as layout.mk, without remaking the stage: the top takes
# the views that the stage's own run has left, and stops if they are missing.
TOP_LAYOUT_THREADS ?= 8
TOP_RESULTS = $(call layout_results,top)
TOP_WORK = $(call layout_work,top)
TOP_SUFFIX = $(if $(filter-out base,$(TOP_VARIANT)),-$(TOP_VARIANT))
TOP_STAGE_VIEWS := $(STAGE_VIEWS)/mau_stage.lef $(STAGE_VIEWS)/mau_stage.gds \
  $(foreach corner,slow fast typical,$(STAGE_VIEWS)/mau_stage_$(corner).lib)

# The strip revision keeps the base revision's scan chains, so that its netlist is the base
# revision's, and is laid out after it.
TOP_SCAN_ORDER = $(if $(filter strip,$(TOP_VARIANT)),$(LAYOUT_BUILD)/mau_top/layout/results/asap7/mau_top/base/scan_chains.tsv)
LAYOUT_ARGS += $(if $(TOP_SCAN_ORDER),SCAN_ORDER_TABLE=$(TOP_SCAN_ORDER))

top-stage-views:
	@for view in $(TOP_STAGE_VIEWS) $(TOP_SCAN_ORDER); do \
	  test -f $$view || { echo "missing stage view $$view"; exit 1; }; \
	done

# DEF AND PICTURE OF A STEP
# top-def-3_place writes 3_place.def beside 3_place.odb, and top-picture-3_place draws it.
TOP_PICTURE_STEPS = 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final

define top_step_views
top-def-$(1): top-stage-views
	cd $$(TOP_RESULTS) && ODB_FILE=$(1).odb DEF_FILE=$(1).def \
	  $$(LAYPNR) -exit -no_init $$(FLOW_HOME)/scripts/write_def.tcl > /dev/null

top-picture-$(1): top-def-$(1)
	$$(call layout_orfs,top,run RUN_SCRIPT=$$(LAYOUT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_$(1) \
	  OPENROAD_EXE=$$(OPENROAD) OR_ARGS=-gui QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$$(TOP_RESULTS)/$(1).def PICTURE_PNG=$$(TOP_WORK)/mau_top$$(TOP_SUFFIX)_$(1).png) > /dev/null

.PHONY: top-def-$(1) top-picture-$(1)
endef
$(foreach step,$(TOP_PICTURE_STEPS),$(eval $(call top_step_views,$(step))))

# SCAN CHAIN FILE
# The top's chains joined with the stage's, for the flush test.
top-scan-chains: $(TOP_RESULTS)/scan_chains.tsv $(STAGE_VIEWS)/mau_stage_scan_chains.tsv
	tclsh $(LAYOUT_ROOT)/flow/mau_top/scan_chain_file.tcl $^ \
	  $(LAYOUT_BUILD)/mau_top/scan_chains$(TOP_SUFFIX).tsv $(LAYOUT_BUILD)/mau_top/scan_chains$(TOP_SUFFIX).json

# LAYOUT INPUTS
# The hash and path of each file that the top's layout reads, beside the revision's results, so
# that the revisions can be held to the same stage, netlist and constraints.
TOP_LAYOUT_INPUTS = $(TOP_STAGE_VIEWS) $(STAGE_VIEWS)/mau_stage.v $(top_NETLIST) \
  $(wildcard $(LAYOUT_ROOT)/constraints/mau_top*.sdc)
TOP_LAYOUT_MANIFEST = $(TOP_RESULTS)/layout_inputs.sha256

top_inputs_manifest = cd $(LAYOUT_ROOT) && \
  sha256sum $(patsubst $(LAYOUT_ROOT)/%,%,$(TOP_LAYOUT_INPUTS)) > $(TOP_LAYOUT_MANIFEST).new && \
  mv -f $(TOP_LAYOUT_MANIFEST).new $(TOP_LAYOUT_MANIFEST)

# For a revision laid out before the manifest existed. It hashes the files as they are now.
top-layout-inputs-manifest: top-stage-views
	test -f $(TOP_RESULTS)/6_final.odb
	$(top_inputs_manifest)

# TOP TO GDS
# The routed top with its final DEF and GDS (the stage's merged), the manifest of its inputs, the
# chain file, and pictures of the placed top, the routed top before fill and the final top.
# The manifest is written only when the final database is newer than it. ORFS does not follow
# the stage views, so a manifest rewritten over an unchanged layout could list views it never read.
top-layout: top-finish
	if [ $(TOP_RESULTS)/6_final.odb -nt $(TOP_LAYOUT_MANIFEST) ]; then $(top_inputs_manifest); fi
	$(MAKE) --no-print-directory top-scan-chains \
	  top-picture-3_place top-picture-5_2_route top-picture-6_final

# TOP HAND-OFF VIEWS
# The routed top's LEF, pin file and a Liberty view for each corner, each written in a session with
# that corner alone loaded and from constraints without the driving-cell lines (flow/abstract.tcl),
# then its netlist, parasitics, constraints and GDS with the stages' merged.
TOP_VIEWS = $(LAYOUT_BUILD)/mau_top/views$(TOP_SUFFIX)

top-views: top-stage-views
	test -f $(TOP_RESULTS)/6_final.odb
	rm -f $(TOP_VIEWS)/mau_top.lef
	for corner in $(LAYOUT_CORNERS); do \
	  $(call layout_orfs,top,run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/abstract.tcl CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=abstract_$$corner VIEWS_DIR=$(TOP_VIEWS) VIEW_SOURCE=6_final) > /dev/null || exit 1; \
	done
	cd $(TOP_RESULTS) && \
	  cp 6_final.v $(TOP_VIEWS)/mau_top.v && \
	  cp 6_final.spef $(TOP_VIEWS)/mau_top.spef && \
	  cp 6_final.sdc $(TOP_VIEWS)/mau_top.sdc && \
	  cp 6_final.gds $(TOP_VIEWS)/mau_top.gds
	ls -l $(TOP_VIEWS)

# TOP CLOCK TREE
# Skew and insertion delay of the routed top at each corner, from its DEF and extracted parasitics. A
# stage's clock pin counts with the stage's mean insertion delay at that corner added, measured here on the
# routed stage. The registers behind the gates that the layout clocks early or late on purpose, named by
# their RTL instances, are held to the port skew instead. A DEF given as TOP_CLOCK_DEF is read as it is,
# and without one the revision's final DEF is written first.
TOP_CLOCK_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_CLOCK_REPORTS ?= $(TOP_WORK)
TOP_CLOCK_ON_PURPOSE ?= u_issue.u_front_end.u_skid_gate u_issue.u_front_end.u_stage_gate u_egress.u_output_gate

top-clock: $(if $(TOP_CLOCK_DEF),,top-def-6_final)
	mkdir -p $(TOP_CLOCK_REPORTS)
	status=0; for corner in slow fast typical; do \
	  stage_log=$(TOP_CLOCK_REPORTS)/clock$(TOP_SUFFIX)_stage_$$corner.log; \
	  $(stage_clock) > $$stage_log 2>&1; \
	  inside=$$(sed -n 's/^core_clk at '$$corner': .* mean \([0-9.]*\) ps.*/\1/p' $$stage_log); \
	  test -n "$$inside" || { grep '^CLOCK' $$stage_log; echo "CLOCK FAIL no stage insertion delay at $$corner"; exit 2; }; \
	  echo "mau_stage $$(grep '^core_clk at' $$stage_log)"; \
	  SKEW_ON_PURPOSE="$(TOP_CLOCK_ON_PURPOSE)" BLOCK_INSERTION=mau_stage=$$inside \
	    CLOCK_DEF=$(or $(TOP_CLOCK_DEF),$(TOP_RESULTS)/6_final.def) CLOCK_SPEF=$(TOP_CLOCK_SPEF) \
	    CLOCK_SDC=constraints/mau_top.func.sdc CLOCK_CORNER=$$corner \
	    EXTRA_LEFS=$(STAGE_VIEWS)/mau_stage.lef EXTRA_LIBS=$(STAGE_VIEWS)/mau_stage_$$corner.lib \
	    $(OPENROAD) -exit -no_init $(LAYOUT_ROOT)/scripts/clock_tree.tcl \
	    > $(TOP_CLOCK_REPORTS)/clock$(TOP_SUFFIX)_$$corner.log 2>&1 || status=1; \
	  grep -E '^(CLOCK|core_clk|ring_clk|  macro|  on purpose)' $(TOP_CLOCK_REPORTS)/clock$(TOP_SUFFIX)_$$corner.log; \
	done; exit $$status

.PHONY: top-views top-clock

# ANY ORFS TARGET
# For example top-place, or top-do-3_3_place_gp to redo one step from the step before it.
top-%: layout-top-inputs top-stage-views
	$(call layout_orfs,top,$*)

top-%: LAYOUT_THREADS = $(TOP_LAYOUT_THREADS)

.PHONY: top-stage-views top-scan-chains top-layout top-layout-inputs-manifest
