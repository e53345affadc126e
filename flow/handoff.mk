# hand-off views of both revisions, each set collected with a manifest under build/handoff
# The layouts, GDS, LEF, Liberty and parasitics come from flow.mk and eco.mk; this adds the constraints of each
# mode, the check of the Liberty views and the collection.
HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift
HANDOFF_REVISIONS := $(TOP) $(TOP)-eco
HANDOFF_README := flow/handoff_readme.rst

handoff_layout_$(TOP) := $(FLOW_DIR)
handoff_layout_$(TOP)-eco := $(ECO_FLOW_DIR)
handoff_final_$(TOP) := final stage (flow/final.tcl)
handoff_final_$(TOP)-eco := final stage (flow/final.tcl) after the ECO script (flow/eco.tcl)

# constraints of each mode, read after the tree as the flow reads them
$(VIEW_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb $(VIEW_DIR)/$(TOP).spef constraints/%.sdc flow/views.tcl
	export VIEW_MODE=$*; $(call pnr_run,flow/views.tcl,$(FLOW_DIR)/logs/views_$*.log,$@)

$(ECO_VIEW_DIR)/$(TOP)_%.sdc: $(ECO_FLOW_DIR)/final.odb $(ECO_VIEW_DIR)/$(TOP).spef constraints/%.sdc flow/views.tcl
	export VIEW_MODE=$*; $(call pnr_run_in,$(ECO_FLOW_DIR),flow/views.tcl,$(ECO_FLOW_DIR)/logs/views_$*.log,$@)

# clock-to-output of xbar_rsp_valid in each Liberty view, read alone by OpenROAD
# $(call view_arc,LAYOUT,CORNER,LIBERTY): the report of one view
view_arc = mkdir -p $(1)/reports && FLOW_DIR=$(1) VIEW_CHECK=$(3) VIEW_REPORT=$(1)/reports/view_arc_$(2).rpt \
  timeout 600 openroad -exit -no_splash flow/views.tcl > $(1)/logs/view_arc_$(2).log 2>&1 \
  || { rm -f $(1)/reports/view_arc_$(2).rpt; tail -n 20 $(1)/logs/view_arc_$(2).log; exit 1; }

$(FLOW_DIR)/reports/view_arc_%.rpt: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP).lef flow/views.tcl
	$(call view_arc,$(FLOW_DIR),$*,$<)

$(ECO_FLOW_DIR)/reports/view_arc_%.rpt: $(ECO_VIEW_DIR)/$(TOP)_%.lib $(ECO_VIEW_DIR)/$(TOP).lef flow/views.tcl
	$(call view_arc,$(ECO_FLOW_DIR),$*,$<)

# The fast view must give the shorter clock-to-output, late and early, and the shorter clock period. A view written
# with both corners loaded took its clock period from the slow corner.
# $(call view_arc_compare,SLOW_REPORT,FAST_REPORT)
view_arc_compare = awk '{ delay[NR == FNR ? "slow" : "fast", $$4] = $$5; print } \
  END { for (key in delay) count++; \
    if (count != 6) { print "view check: a report lacks one of its three lines"; exit 1 } \
    for (key in delay) { split(key, part, SUBSEP); \
      if (part[1] == "fast" && delay[key] >= delay["slow", part[2]]) { \
        print "view check: the fast view is not faster than the slow one in " part[2]; failed = 1 } } \
    exit failed }' $(1) $(2)

handoff-check: $(foreach layout,$(FLOW_DIR) $(ECO_FLOW_DIR),$(foreach corner,SS FF,$(layout)/reports/view_arc_$(corner).rpt))
	$(call view_arc_compare,$(FLOW_DIR)/reports/view_arc_SS.rpt,$(FLOW_DIR)/reports/view_arc_FF.rpt)
	$(call view_arc_compare,$(ECO_FLOW_DIR)/reports/view_arc_SS.rpt,$(ECO_FLOW_DIR)/reports/view_arc_FF.rpt)

# the same comparison with the slow view standing in for the fast one must fail
handoff-check-bad: $(FLOW_DIR)/reports/view_arc_SS.rpt
	! $(call view_arc_compare,$(FLOW_DIR)/reports/view_arc_SS.rpt,$(FLOW_DIR)/reports/view_arc_SS.rpt)

# $(call handoff_add,SET,SOURCE,NAME,STAGE): copies one view into a set and adds its manifest row
handoff_add = cp $(2) $(1)/$(3) && printf '%s\t%s\t%s\t%s\n' $(3) $$(stat -c %s $(1)/$(3)) \
  $$(sha256sum $(1)/$(3) | cut -d ' ' -f 1) '$(4)' >> $(1)/manifest.part

# $(call handoff_collect,REVISION): the views of one revision, its README and its manifest
# The manifest takes its name last, so that a set cut short is collected again.
# The kit has one set of extraction rules, so every corner's SPEF is a copy of the one extraction.
define handoff_collect
rm -rf $(HANDOFF_DIR)/$(1)
mkdir -p $(HANDOFF_DIR)/$(1)
printf 'file\tbytes\tsha256\tstage\n' > $(HANDOFF_DIR)/$(1)/manifest.part
$(call handoff_add,$(HANDOFF_DIR)/$(1),$(handoff_layout_$(1))/final.gds,$(TOP).gds,GDS merge of the final DEF with the cell layouts of the kit (scripts/merge_gds.py))
$(call handoff_add,$(HANDOFF_DIR)/$(1),$(handoff_layout_$(1))/views/$(TOP).lef,$(TOP).lef,$(handoff_final_$(1)): write_abstract_lef)
$(call handoff_add,$(HANDOFF_DIR)/$(1),$(handoff_layout_$(1))/final.v,$(TOP).v,$(handoff_final_$(1)): write_verilog without physical-only cells)
$(foreach corner,$(VIEW_CORNERS),
$(call handoff_add,$(HANDOFF_DIR)/$(1),$(handoff_layout_$(1))/views/$(TOP)_$(corner).lib,$(TOP)_$(corner).lib,views (flow/views.tcl): $(corner) alone in its session and func mode without set_driving_cell))
$(foreach corner,$(VIEW_CORNERS),
$(call handoff_add,$(HANDOFF_DIR)/$(1),$(handoff_layout_$(1))/views/$(TOP).spef,$(TOP)_$(corner).spef,$(handoff_final_$(1)): extract_parasitics with the single rule set of the kit and the same file at every corner))
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_add,$(HANDOFF_DIR)/$(1),$(handoff_layout_$(1))/views/$(TOP)_$(mode).sdc,$(TOP)_$(mode).sdc,views (flow/views.tcl): constraints/$(mode).sdc read after the tree))
commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
  if [ -n "$$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then commit="$$commit with uncommitted changes"; fi; \
  sed -e 's|@REVISION@|$(1)|g' -e 's|@LAYOUT@|$(handoff_layout_$(1))|g' -e "s|@COMMIT@|$$commit|g" \
    $(HANDOFF_README) > $(HANDOFF_DIR)/$(1).readme
$(call handoff_add,$(HANDOFF_DIR)/$(1),$(HANDOFF_DIR)/$(1).readme,README.rst,generated from $(HANDOFF_README) by make handoff)
rm $(HANDOFF_DIR)/$(1).readme
mv $(HANDOFF_DIR)/$(1)/manifest.part $(HANDOFF_DIR)/$(1)/manifest.tsv
endef

# $(call handoff_views,LAYOUT): every view that a set takes from one layout folder
handoff_views = $(1)/final.gds $(1)/final.v $(1)/views/$(TOP).lef $(1)/views/$(TOP).spef \
  $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/views/$(TOP)_$(mode).sdc)

$(HANDOFF_DIR)/$(TOP)/manifest.tsv: $(call handoff_views,$(FLOW_DIR)) $(HANDOFF_README)
	$(call handoff_collect,$(TOP))

$(HANDOFF_DIR)/$(TOP)-eco/manifest.tsv: $(call handoff_views,$(ECO_FLOW_DIR)) $(HANDOFF_README)
	$(call handoff_collect,$(TOP)-eco)

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/manifest.tsv) handoff-check
	cat $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/manifest.tsv) | cut -f 1,2

.PHONY: handoff handoff-check handoff-check-bad
