# hand-off views of both revisions and of the speed grade, each set collected with a manifest under build/handoff
# The layouts, GDS, LEF, Liberty and parasitics come from flow.mk, eco.mk and, for the speed grade, from make run
# again with the grade's variables (grade.mk); this adds the constraints of each mode, the check of the Liberty views
# and the collection.
HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift
HANDOFF_REVISIONS := $(TOP) $(TOP)-eco
HANDOFF_SETS := $(HANDOFF_REVISIONS) $(GRADE)
HANDOFF_README := flow/handoff_readme.rst

handoff_layout_$(TOP) := $(FLOW_DIR)
handoff_layout_$(TOP)-eco := $(ECO_FLOW_DIR)
handoff_layout_$(GRADE) := $(GRADE_FLOW_DIR)
handoff_final_$(TOP) := final stage (flow/final.tcl)
handoff_final_$(TOP)-eco := final stage (flow/final.tcl) after the ECO script (flow/eco.tcl)
handoff_final_$(GRADE) := final stage (flow/final.tcl) with the settings of the speed grade ($(GRADE_SETTINGS))
handoff_level_$(TOP) := the revision ``$(TOP)``,
handoff_level_$(TOP)-eco := the revision ``$(TOP)-eco``,
handoff_level_$(GRADE) := the 1.1 GHz speed grade ``$(GRADE)``, with ``clk`` at 909 ps,
handoff_constraints_$(TOP) := constraints
handoff_constraints_$(TOP)-eco := constraints
handoff_constraints_$(GRADE) := $(patsubst %/,%,$(dir $(GRADE_SDC)))

# constraints of each mode, read after the tree as the flow reads them
# Each level's modes stand beside its functional constraints: constraints/ for the base, constraints/gavle_l2-1100/
# for the speed grade, whose make gives FLOW_SDC.
VIEW_SDC_DIR := $(patsubst %/,%,$(dir $(FLOW_SDC)))

$(VIEW_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb $(VIEW_DIR)/$(TOP).spef $(VIEW_SDC_DIR)/%.sdc flow/views.tcl
	export VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_DIR)/$*.sdc; $(call pnr_run,flow/views.tcl,$(FLOW_DIR)/logs/views_$*.log,$@)

$(ECO_VIEW_DIR)/$(TOP)_%.sdc: $(ECO_FLOW_DIR)/final.odb $(ECO_VIEW_DIR)/$(TOP).spef constraints/%.sdc flow/views.tcl
	export VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc; \
	  $(call pnr_run_in,$(ECO_FLOW_DIR),flow/views.tcl,$(ECO_FLOW_DIR)/logs/views_$*.log,$@)

# clock-to-output of xbar_rsp_valid in each Liberty view, read alone by OpenROAD
# $(call view_arc,LAYOUT,CORNER,LIBERTY): the report of one view
view_arc = mkdir -p $(1)/reports && FLOW_DIR=$(1) VIEW_CHECK=$(3) VIEW_REPORT=$(1)/reports/view_arc_$(2).rpt \
  timeout 600 openroad -exit -no_splash flow/views.tcl > $(1)/logs/view_arc_$(2).log 2>&1 \
  || { rm -f $(1)/reports/view_arc_$(2).rpt; tail -n 20 $(1)/logs/view_arc_$(2).log; exit 1; }

$(FLOW_DIR)/reports/view_arc_%.rpt: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP).lef flow/views.tcl
	$(call view_arc,$(FLOW_DIR),$*,$<)

$(ECO_FLOW_DIR)/reports/view_arc_%.rpt: $(ECO_VIEW_DIR)/$(TOP)_%.lib $(ECO_VIEW_DIR)/$(TOP).lef flow/views.tcl
	$(call view_arc,$(ECO_FLOW_DIR),$*,$<)

$(GRADE_FLOW_DIR)/reports/view_arc_%.rpt: $(GRADE_FLOW_DIR)/views/$(TOP)_%.lib $(GRADE_FLOW_DIR)/views/$(TOP).lef flow/views.tcl
	$(call view_arc,$(GRADE_FLOW_DIR),$*,$<)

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

handoff-check: $(foreach set,$(HANDOFF_SETS),$(foreach corner,SS FF,$(handoff_layout_$(set))/reports/view_arc_$(corner).rpt))
	$(call view_arc_compare,$(FLOW_DIR)/reports/view_arc_SS.rpt,$(FLOW_DIR)/reports/view_arc_FF.rpt)
	$(call view_arc_compare,$(ECO_FLOW_DIR)/reports/view_arc_SS.rpt,$(ECO_FLOW_DIR)/reports/view_arc_FF.rpt)
	$(call view_arc_compare,$(GRADE_FLOW_DIR)/reports/view_arc_SS.rpt,$(GRADE_FLOW_DIR)/reports/view_arc_FF.rpt)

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
$(call handoff_add,$(HANDOFF_DIR)/$(1),$(handoff_layout_$(1))/views/$(TOP)_$(mode).sdc,$(TOP)_$(mode).sdc,views (flow/views.tcl): $(handoff_constraints_$(1))/$(mode).sdc read after the tree))
commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
  if [ -n "$$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then commit="$$commit with uncommitted changes"; fi; \
  sed -e 's|@LEVEL@|$(handoff_level_$(1))|g' -e 's|@LAYOUT@|$(handoff_layout_$(1))|g' -e "s|@COMMIT@|$$commit|g" \
    -e 's|@CONSTRAINTS@|$(handoff_constraints_$(1))|g' $(HANDOFF_README) > $(HANDOFF_DIR)/$(1).readme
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

# The speed grade's views are built by make run again with the grade's variables, which also builds the grade's
# layout where it is out of date. The stamp changes only when a view does, so the set is collected again only then.
# These rules stand only in the base's make: in the grade's, its own view rules build the same files.
ifneq ($(FLOW_DIR),$(GRADE_FLOW_DIR))
$(GRADE_FLOW_DIR)/handoff.stamp: FORCE
	$(MAKE) $(GRADE_VARS) $(call handoff_views,$(GRADE_FLOW_DIR))
	$(call stamp,$@,$(call handoff_views,$(GRADE_FLOW_DIR)))

$(call handoff_views,$(GRADE_FLOW_DIR)): $(GRADE_FLOW_DIR)/handoff.stamp ;

$(HANDOFF_DIR)/$(GRADE)/manifest.tsv: $(call handoff_views,$(GRADE_FLOW_DIR)) $(HANDOFF_README)
	$(call handoff_collect,$(GRADE))
endif

handoff: $(foreach set,$(HANDOFF_SETS),$(HANDOFF_DIR)/$(set)/manifest.tsv) handoff-check handoff-readback
	cat $(foreach set,$(HANDOFF_SETS),$(HANDOFF_DIR)/$(set)/manifest.tsv) | cut -f 1,2

.PHONY: handoff handoff-check handoff-check-bad

# read-back of each collected set on the layout that it comes from
# Timing sessions read the routed netlist, its parasitics and one mode's SDC view at one corner, and write one
# figure file each. Liberty sessions read one view as a cell of the chip with the port budgets of the functional mode,
# measured from the reference registers' clock arrival that the netlist gave at the same corner. The
# sessions run one at a time, so that the machine holds one session's memory, and each records its time and peak
# memory beside its figures. The check reads only these files, the sets' manifests, the layouts' final DEFs and reports,
# and the sign-off reports of the three levels, so that it can run once their sign-off runs have ended.
READBACK_DIR := build/readback
READBACK_MODES := func shift
READBACK_CORNERS := SS FF
READBACK_TOOL := $(PNR)
# each level's whole sign-off run writes its report here (signoff-1100-run for the speed grade); a missing one fails
READBACK_REPORT_$(TOP) ?= build/signoff/$(TOP)/report.json
READBACK_REPORT_$(TOP)-eco ?= build/signoff/$(TOP)-eco/report.json
READBACK_REPORT_$(GRADE) ?= build/signoff/$(GRADE)/report.json
# the flow's own last timing report of each layout, with its worst setup over both corners
READBACK_FLOW_TIMING_$(TOP) ?= $(FLOW_DIR)/reports/route_summary.rpt
READBACK_FLOW_TIMING_$(TOP)-eco ?= $(lastword $(sort $(wildcard $(ECO_FLOW_DIR)/reports/eco_route_timing_*.rpt)))
READBACK_FLOW_TIMING_$(GRADE) ?= $(GRADE_FLOW_DIR)/reports/route_summary.rpt

# each level's core clock period and port budgets of the functional mode (ps): the specification's for the base and
# the revision, and the speed grade's own, 40% and 50% of its 909 ps cycle at the crossbar and memory ports
readback_period_$(TOP) := 1000
readback_budgets_$(TOP) := xbar 400 mem 500 ring 4000
readback_period_$(TOP)-eco := $(readback_period_$(TOP))
readback_budgets_$(TOP)-eco := $(readback_budgets_$(TOP))
readback_period_$(GRADE) := 909
readback_budgets_$(GRADE) := xbar 364 mem 455 ring 4000
# $(call readback_level_env,SET) and $(call readback_level_args,SET): the Liberty session's environment and the
# check's arguments for one level
readback_level_env = READBACK_PERIOD=$(readback_period_$(1)) READBACK_BUDGETS='$(readback_budgets_$(1))'
readback_level_args = --budgets $(1) $(readback_period_$(1)) $(filter-out xbar mem ring,$(readback_budgets_$(1)))

readback_sessions = $(foreach revision,$(HANDOFF_SETS),\
  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/$(revision)/timing_$(mode)_$(corner).txt)) \
  $(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/$(revision)/liberty_$(corner).txt))

# each session's wall time and peak memory
$(readback_sessions): private PNR = /usr/bin/time -f '%e s, %M kB' -o $@.usage $(READBACK_TOOL)

# $(call readback_timing,REVISION,MODE,CORNER,SDC,FIGURES,LOG)
readback_timing = export READBACK_KIND=timing READBACK_SET=$(HANDOFF_DIR)/$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) \
  READBACK_SDC=$(4) READBACK_FIGURES=$(5); $(call pnr_run_in,$(READBACK_DIR)/$(1),flow/readback.tcl,$(6),$(5))

# $(call readback_liberty,REVISION,CORNER,LIBERTY,FIGURES,LOG)
readback_liberty = export READBACK_KIND=liberty READBACK_CORNER=$(2) READBACK_LIBERTY=$(3) $(call readback_level_env,$(1)) \
  READBACK_LEF=$(HANDOFF_DIR)/$(1)/$(TOP).lef READBACK_REFERENCE=$(READBACK_DIR)/$(1)/timing_func_$(2).txt \
  READBACK_FIGURES=$(4); $(call pnr_run_in,$(READBACK_DIR)/$(1),flow/readback.tcl,$(5),$(4))

define readback_rules
$(READBACK_DIR)/$(1)/timing_%.txt: $(HANDOFF_DIR)/$(1)/manifest.tsv flow/readback.tcl flow/settings.tcl
	$$(call readback_timing,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$$(strip \
	  $(HANDOFF_DIR)/$(1)/$(TOP)_$$(word 1,$$(subst _, ,$$*)).sdc),$$@,$(READBACK_DIR)/$(1)/timing_$$*.log)

$(READBACK_DIR)/$(1)/liberty_%.txt: $(HANDOFF_DIR)/$(1)/manifest.tsv $(READBACK_DIR)/$(1)/timing_func_%.txt flow/readback.tcl
	$$(call readback_liberty,$(1),$$*,$(HANDOFF_DIR)/$(1)/$(TOP)_$$*.lib,$$@,$(READBACK_DIR)/$(1)/liberty_$$*.log)
endef
$(foreach revision,$(HANDOFF_SETS),$(eval $(call readback_rules,$(revision))))

# all sessions, or those of one set (handoff-readback-sessions-gavle_l2), one at a time
handoff-readback-sessions: $(readback_sessions)
$(foreach revision,$(HANDOFF_SETS),$(eval handoff-readback-sessions-$(revision): \
  $(filter $(READBACK_DIR)/$(revision)/%,$(readback_sessions))))
.NOTPARALLEL: handoff-readback-sessions $(addprefix handoff-readback-sessions-,$(HANDOFF_SETS))

# the abstract against the final DEF of its layout
# $(call readback_lef,LEF,DEF)
readback_lef = python3 scripts/readback_lef.py --lef $(1) --def $(2)

# the speed grade's abstract against the base's abstract and final DEF: same outline and the same pins with the same
# shapes, so in the same order along each edge, so that the grade fits the base's slot of the chip
# $(call readback_slot,LEF)
readback_slot = python3 scripts/readback_lef.py --lef $(1) --slot-lef $(HANDOFF_DIR)/$(TOP)/$(TOP).lef \
  --slot-def $(FLOW_DIR)/final.def

handoff-readback-lef: $(foreach revision,$(HANDOFF_SETS),$(HANDOFF_DIR)/$(revision)/manifest.tsv)
	$(call readback_lef,$(HANDOFF_DIR)/$(TOP)/$(TOP).lef,$(FLOW_DIR)/final.def)
	$(call readback_lef,$(HANDOFF_DIR)/$(TOP)-eco/$(TOP).lef,$(ECO_FLOW_DIR)/final.def)
	$(call readback_lef,$(HANDOFF_DIR)/$(GRADE)/$(TOP).lef,$(GRADE_FLOW_DIR)/final.def)
	$(call readback_slot,$(HANDOFF_DIR)/$(GRADE)/$(TOP).lef)

# the figures against sign-off and the budgets; a missing report, figure or log fails it
# $(call readback_revision,REVISION,LAYOUT): the check's arguments for one revision
readback_revision = --revision $(1) $(HANDOFF_DIR)/$(1) $(READBACK_DIR)/$(1) $(2)/final.def $(READBACK_REPORT_$(1)) \
  $(or $(READBACK_FLOW_TIMING_$(1)),missing)

handoff-readback-check:
	python3 scripts/readback_check.py $(foreach set,$(HANDOFF_SETS),$(call readback_revision,$(set),$(handoff_layout_$(set))) \
	  $(call readback_level_args,$(set)))

handoff-readback: handoff-readback-sessions handoff-readback-lef
	$(MAKE) handoff-readback-check
	@for usage in $(addsuffix .usage,$(readback_sessions)); do echo "$$usage: $$(cat $$usage)"; done

# each read-back on a bad input must fail, each for its own reason: an SDC view with its clock renamed, a LEF with
# one pin moved, a Liberty view with one output arc beyond its budget, a sign-off figure that the read-back does not
# match, and a figure file missing
READBACK_BAD_DIR := $(READBACK_DIR)/bad
bad_revision = --revision $(TOP) $(HANDOFF_DIR)/$(TOP) $(READBACK_BAD_DIR)/$(TOP) $(FLOW_DIR)/final.def $(1) \
  $(READBACK_FLOW_TIMING_$(TOP)) $(call readback_level_args,$(TOP))

handoff-readback-bad: $(READBACK_DIR)/$(TOP)/liberty_SS.txt $(READBACK_DIR)/$(TOP)/timing_func_SS.txt \
  $(HANDOFF_DIR)/$(TOP)/manifest.tsv
	rm -rf $(READBACK_BAD_DIR)
	mkdir -p $(READBACK_BAD_DIR)/$(TOP)
	cp $(READBACK_DIR)/$(TOP)/*.txt $(READBACK_DIR)/$(TOP)/*.log $(READBACK_BAD_DIR)/$(TOP)/
	sed -f tests/cases/readback_bad/clock_renamed.sed $(HANDOFF_DIR)/$(TOP)/$(TOP)_func.sdc > $(READBACK_BAD_DIR)/renamed.sdc
	! cmp -s $(READBACK_BAD_DIR)/renamed.sdc $(HANDOFF_DIR)/$(TOP)/$(TOP)_func.sdc
	export READBACK_KIND=timing READBACK_SET=$(HANDOFF_DIR)/$(TOP) READBACK_MODE=func READBACK_CORNER=SS \
	  READBACK_SDC=$(READBACK_BAD_DIR)/renamed.sdc READBACK_FIGURES=$(READBACK_BAD_DIR)/$(TOP)/timing_func_SS.txt; \
	  rm -f $$READBACK_FIGURES; $(call pnr_try,flow/readback.tcl,$(READBACK_BAD_DIR)/$(TOP)/timing_func_SS.log); \
	  ! python3 scripts/readback_check.py --only timing $(call bad_revision,$(READBACK_REPORT_$(TOP))) > $(READBACK_BAD_DIR)/renamed.txt
	grep '^FAIL' $(READBACK_BAD_DIR)/renamed.txt
	grep -q '^FAIL $(TOP) func SS: on the constraints: .*clk' $(READBACK_BAD_DIR)/renamed.txt
	python3 tests/cases/readback_bad/pin_moved.py $(HANDOFF_DIR)/$(TOP)/$(TOP).lef > $(READBACK_BAD_DIR)/moved.lef
	! $(call readback_lef,$(READBACK_BAD_DIR)/moved.lef,$(FLOW_DIR)/final.def) > $(READBACK_BAD_DIR)/moved.txt
	grep '^FAIL' $(READBACK_BAD_DIR)/moved.txt
	test "$$(grep -c '^FAIL' $(READBACK_BAD_DIR)/moved.txt)" -eq 1
	grep -q '^FAIL pin xbar_rsp_valid: shapes differ' $(READBACK_BAD_DIR)/moved.txt
	cp $(READBACK_DIR)/$(TOP)/*.txt $(READBACK_DIR)/$(TOP)/*.log $(READBACK_BAD_DIR)/$(TOP)/
	python3 tests/cases/readback_bad/arc_late.py $(HANDOFF_DIR)/$(TOP)/$(TOP)_SS.lib > $(READBACK_BAD_DIR)/late.lib
	export READBACK_KIND=liberty READBACK_CORNER=SS READBACK_LIBERTY=$(READBACK_BAD_DIR)/late.lib $(call readback_level_env,$(TOP)) \
	  READBACK_LEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).lef READBACK_REFERENCE=$(READBACK_DIR)/$(TOP)/timing_func_SS.txt \
	  READBACK_FIGURES=$(READBACK_BAD_DIR)/$(TOP)/liberty_SS.txt; rm -f $$READBACK_FIGURES; \
	  $(call pnr_try,flow/readback.tcl,$(READBACK_BAD_DIR)/$(TOP)/liberty_SS.log)
	! python3 scripts/readback_check.py --only liberty $(call bad_revision,$(READBACK_REPORT_$(TOP))) > $(READBACK_BAD_DIR)/late.txt
	grep '^FAIL' $(READBACK_BAD_DIR)/late.txt
	test "$$(grep -c '^FAIL' $(READBACK_BAD_DIR)/late.txt)" -eq 1
	grep -q '^FAIL $(TOP) SS setup_xbar_out: the view.s arcs miss the budget' $(READBACK_BAD_DIR)/late.txt
	cp $(READBACK_DIR)/$(TOP)/*.txt $(READBACK_DIR)/$(TOP)/*.log $(READBACK_BAD_DIR)/$(TOP)/
	python3 tests/cases/readback_bad/report_shifted.py $(READBACK_REPORT_$(TOP)) > $(READBACK_BAD_DIR)/report.json
	! python3 scripts/readback_check.py --only timing $(call bad_revision,$(READBACK_BAD_DIR)/report.json) > $(READBACK_BAD_DIR)/shifted.txt
	grep '^FAIL' $(READBACK_BAD_DIR)/shifted.txt
	grep -q '^FAIL $(TOP) func SS setup: read-back' $(READBACK_BAD_DIR)/shifted.txt
	rm $(READBACK_BAD_DIR)/$(TOP)/timing_shift_FF.txt
	! python3 scripts/readback_check.py $(call bad_revision,$(READBACK_REPORT_$(TOP))) > $(READBACK_BAD_DIR)/missing.txt
	grep '^FAIL' $(READBACK_BAD_DIR)/missing.txt
	grep -q '^FAIL $(TOP): .*timing_shift_FF.txt' $(READBACK_BAD_DIR)/missing.txt

# the speed grade's read-back parts on bad inputs, each of which must fail for its own reason: a LEF with one pin
# moved, against its own DEF and against the base's slot, and one with two memory pins swapped against the slot; a
# sign-off report of the grade whose figure the read-back does not match, and no report at all; a Liberty view with
# one output arc beyond the grade's budget, figures read with the base's budgets, and a Liberty view whose minimum
# period is 950 ps
# The grade's layout may miss other parts of the read-back, so each case looks for its own line.
READBACK_BAD_GRADE_DIR := $(READBACK_DIR)/bad-$(GRADE)
# $(call grade_bad_revision,REPORT,LEVEL): the check's arguments for the grade's figures in the bad folder
grade_bad_revision = --revision $(GRADE) $(HANDOFF_DIR)/$(GRADE) $(READBACK_BAD_GRADE_DIR)/$(GRADE) $(GRADE_FLOW_DIR)/final.def \
  $(1) $(READBACK_FLOW_TIMING_$(GRADE)) --budgets $(GRADE) $(wordlist 3,6,$(call readback_level_args,$(2)))
# $(call grade_bad_liberty,LIBERTY,NAME): a Liberty session of the grade on a bad view, then the check on its figures
define grade_bad_liberty
cp $(READBACK_DIR)/$(GRADE)/*.txt $(READBACK_DIR)/$(GRADE)/*.log $(READBACK_BAD_GRADE_DIR)/$(GRADE)/
export READBACK_KIND=liberty READBACK_CORNER=SS READBACK_LIBERTY=$(1) $(call readback_level_env,$(GRADE)) \
  READBACK_LEF=$(HANDOFF_DIR)/$(GRADE)/$(TOP).lef READBACK_REFERENCE=$(READBACK_DIR)/$(GRADE)/timing_func_SS.txt \
  READBACK_FIGURES=$(READBACK_BAD_GRADE_DIR)/$(GRADE)/liberty_SS.txt; rm -f $$READBACK_FIGURES; \
  $(call pnr_try,flow/readback.tcl,$(READBACK_BAD_GRADE_DIR)/$(GRADE)/liberty_SS.log)
! python3 scripts/readback_check.py --only liberty $(call grade_bad_revision,$(READBACK_REPORT_$(GRADE)),$(GRADE)) \
  > $(READBACK_BAD_GRADE_DIR)/$(2).txt
grep '^FAIL' $(READBACK_BAD_GRADE_DIR)/$(2).txt
endef

handoff-readback-bad-1100: $(READBACK_DIR)/$(GRADE)/liberty_SS.txt $(READBACK_DIR)/$(GRADE)/timing_func_SS.txt \
  $(HANDOFF_DIR)/$(GRADE)/manifest.tsv $(HANDOFF_DIR)/$(TOP)/manifest.tsv
	rm -rf $(READBACK_BAD_GRADE_DIR)
	mkdir -p $(READBACK_BAD_GRADE_DIR)/$(GRADE)
	python3 tests/cases/readback_bad/pin_moved.py $(HANDOFF_DIR)/$(GRADE)/$(TOP).lef > $(READBACK_BAD_GRADE_DIR)/moved.lef
	! $(call readback_lef,$(READBACK_BAD_GRADE_DIR)/moved.lef,$(GRADE_FLOW_DIR)/final.def) > $(READBACK_BAD_GRADE_DIR)/moved.txt
	grep '^FAIL' $(READBACK_BAD_GRADE_DIR)/moved.txt
	grep -q '^FAIL pin xbar_rsp_valid: shapes differ' $(READBACK_BAD_GRADE_DIR)/moved.txt
	! $(call readback_slot,$(READBACK_BAD_GRADE_DIR)/moved.lef) > $(READBACK_BAD_GRADE_DIR)/moved_slot.txt
	grep '^FAIL' $(READBACK_BAD_GRADE_DIR)/moved_slot.txt
	grep -q '^FAIL slot $(HANDOFF_DIR)/$(TOP)/$(TOP).lef: pin xbar_rsp_valid: shapes differ' $(READBACK_BAD_GRADE_DIR)/moved_slot.txt
	grep -q '^FAIL slot $(FLOW_DIR)/final.def: pin xbar_rsp_valid: shapes differ' $(READBACK_BAD_GRADE_DIR)/moved_slot.txt
	python3 tests/cases/readback_bad/pins_swapped.py $(HANDOFF_DIR)/$(GRADE)/$(TOP).lef > $(READBACK_BAD_GRADE_DIR)/swapped.lef
	! $(call readback_slot,$(READBACK_BAD_GRADE_DIR)/swapped.lef) > $(READBACK_BAD_GRADE_DIR)/swapped_slot.txt
	grep '^FAIL' $(READBACK_BAD_GRADE_DIR)/swapped_slot.txt
	grep -q '^FAIL slot $(HANDOFF_DIR)/$(TOP)/$(TOP).lef: pin order on the east edge differs' $(READBACK_BAD_GRADE_DIR)/swapped_slot.txt
	grep -q '^FAIL slot $(FLOW_DIR)/final.def: pin order on the east edge differs' $(READBACK_BAD_GRADE_DIR)/swapped_slot.txt
	cp $(READBACK_DIR)/$(GRADE)/*.txt $(READBACK_DIR)/$(GRADE)/*.log $(READBACK_BAD_GRADE_DIR)/$(GRADE)/
	python3 tests/cases/readback_bad/report_shifted.py $(READBACK_REPORT_$(GRADE)) > $(READBACK_BAD_GRADE_DIR)/report.json
	! python3 scripts/readback_check.py --only timing $(call grade_bad_revision,$(READBACK_BAD_GRADE_DIR)/report.json,$(GRADE)) \
	  > $(READBACK_BAD_GRADE_DIR)/shifted.txt
	grep '^FAIL' $(READBACK_BAD_GRADE_DIR)/shifted.txt
	grep -q '^FAIL $(GRADE) func SS setup: read-back' $(READBACK_BAD_GRADE_DIR)/shifted.txt
	! python3 scripts/readback_check.py --only timing $(call grade_bad_revision,$(READBACK_BAD_GRADE_DIR)/none/report.json,$(GRADE)) \
	  > $(READBACK_BAD_GRADE_DIR)/no_report.txt
	grep '^FAIL' $(READBACK_BAD_GRADE_DIR)/no_report.txt
	grep -q '^FAIL $(GRADE): .*$(READBACK_BAD_GRADE_DIR)/none/report.json' $(READBACK_BAD_GRADE_DIR)/no_report.txt
	! python3 scripts/readback_check.py --only liberty $(call grade_bad_revision,$(READBACK_REPORT_$(GRADE)),$(TOP)) \
	  > $(READBACK_BAD_GRADE_DIR)/base_budgets.txt
	grep '^FAIL' $(READBACK_BAD_GRADE_DIR)/base_budgets.txt
	grep -q '^FAIL $(GRADE) SS: .*liberty_SS.txt was read with budget_xbar 364 ps, the level.s is 400 ps' \
	  $(READBACK_BAD_GRADE_DIR)/base_budgets.txt
	python3 tests/cases/readback_bad/arc_late.py $(HANDOFF_DIR)/$(GRADE)/$(TOP)_SS.lib > $(READBACK_BAD_GRADE_DIR)/late.lib
	$(call grade_bad_liberty,$(READBACK_BAD_GRADE_DIR)/late.lib,late)
	grep -q '^FAIL $(GRADE) SS setup_xbar_out: the view.s arcs miss the budget' $(READBACK_BAD_GRADE_DIR)/late.txt
	python3 tests/cases/readback_bad/period_long.py $(HANDOFF_DIR)/$(GRADE)/$(TOP)_SS.lib 950 > $(READBACK_BAD_GRADE_DIR)/long.lib
	$(call grade_bad_liberty,$(READBACK_BAD_GRADE_DIR)/long.lib,long)
	grep -q '^FAIL $(GRADE) SS: minimum period 950.0 ps over the period of 909 ps' $(READBACK_BAD_GRADE_DIR)/long.txt

.PHONY: handoff-readback-bad-1100
.PHONY: handoff-readback handoff-readback-sessions $(addprefix handoff-readback-sessions-,$(HANDOFF_REVISIONS)) handoff-readback-lef handoff-readback-check handoff-readback-bad
