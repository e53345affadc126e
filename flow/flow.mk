# $(call stamp,FILE,INPUTS): FILE holds the sha256 of INPUTS and is rewritten only when that changes
# The new hashes go to a file of the shell's own, since two makes may check one stamp at once (make signoff).
define stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new.$$$$ && if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/gavle_l2.v

include tools/tools.mk

# layout stages in order, each reading the database of the one before
FLOW_STAGES := floorplan pins taps pdn scan_swap place scan_stitch detail cts global_route route fill final
# the functional constraints and a settings file of another level built from this flow, given to each stage
FLOW_SDC ?= constraints/func.sdc
FLOW_SETTINGS ?=
export FLOW_SDC FLOW_SETTINGS
FLOW_COMMON := flow/settings.tcl $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS)
flow_before_pins := floorplan
flow_before_taps := pins
flow_before_pdn := taps
flow_before_scan_swap := pdn
flow_before_place := scan_swap
flow_before_scan_stitch := place
flow_before_detail := scan_stitch
flow_before_cts := detail
flow_before_global_route := cts
flow_before_route := global_route
flow_before_fill := route
flow_before_final := fill

# inputs of one stage beyond the common ones
flow_inputs_route = $(ROUTE_REPAIR_HOOK)

define flow_stage
$(FLOW_DIR)/$(1).stamp: $(if $(flow_before_$(1)),$(FLOW_DIR)/$(flow_before_$(1)).stamp,$(FLOW_NETLIST)) FORCE \
  | $(if $(flow_before_$(1)),$(FLOW_DIR)/$(flow_before_$(1)).odb)
	$$(call stamp,$$@,flow/$(1).tcl $(FLOW_COMMON) $(flow_inputs_$(1)) $(if $(flow_before_$(1)),$(FLOW_DIR)/$(flow_before_$(1)).stamp,$(FLOW_NETLIST)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(call pnr_run,flow/$(1).tcl,$(FLOW_DIR)/logs/$(1).log,$$@)

flow-$(1): $(FLOW_DIR)/$(1).odb
.PHONY: flow-$(1)
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

flow: flow-detail

# netlists and DEFs are written with their stage's database
$(FLOW_DIR)/%.v $(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# GDS of the final layout
# Cells come from the kit's layouts and stay instances. The SRAMs have no layout and stay empty cells.
PYTHON_EXE ?= python3
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
VTS := R L SL
SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
GDS_ARGS = --tech $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach sram,$(SRAMS),--lef $(ASAP7_DIR)/lef/$(sram).lef --black-box $(sram))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/merge_gds.py
	timeout $(STAGE_TIMEOUT) $(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_DIR)/final.def $(GDS_ARGS) \
	  --top $(TOP) --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || { rm -f $@; tail -n 20 $(FLOW_DIR)/logs/gds.log; exit 1; }

flow-final: $(FLOW_DIR)/final.gds

# hand-off views: abstract, Liberty at each corner, parasitics and constraints
VIEW_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF

$(VIEW_DIR)/func.sdc: $(FLOW_SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).spef: $(FLOW_DIR)/final.odb ;

$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.odb $(VIEW_DIR)/$(TOP).spef $(VIEW_DIR)/func.sdc flow/views.tcl
	export VIEW_CORNER=$*; $(call pnr_run,flow/views.tcl,$(FLOW_DIR)/logs/views_$*.log,$@)

views: $(FLOW_DIR)/final.gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)

.PHONY: flow-final views

# insertion delay and skew of the routed trees, one corner a session, and the same check on a tree that misses
CLOCK_CORNERS := SS FF

$(FLOW_DIR)/reports/clock_tree_%.rpt: $(FLOW_DIR)/final.odb $(VIEW_DIR)/$(TOP).spef flow/clock_tree.tcl
	export CLOCK_CORNER=$* CLOCK_REPORT=$@; $(call pnr_run,flow/clock_tree.tcl,$(FLOW_DIR)/logs/clock_tree_$*.log,$@)

# the limits of one level: make clock-tree CLOCK_LEVEL=gavle_l2-1100
CLOCK_LEVEL ?= $(TOP)

clock-tree: $(foreach corner,$(CLOCK_CORNERS),$(FLOW_DIR)/reports/clock_tree_$(corner).rpt)
	python3 scripts/check_clock_tree.py --level $(CLOCK_LEVEL) $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(FLOW_DIR)/reports/clock_tree_$(corner).rpt)

clock-tree-bad:
	! python3 scripts/check_clock_tree.py SS=tests/cases/clock_tree_bad.rpt
	! python3 scripts/check_clock_tree.py SS=tests/cases/clock_tree_missing.rpt

.PHONY: clock-tree clock-tree-bad

# floorplan and scan targets of the placed design
flow-check: $(FLOW_DIR)/detail.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail.def --netlist $(FLOW_NETLIST) \
	  --settings flow/settings.tcl --chains $(FLOW_DIR)/scan_chains.tsv

# the scan chains are stitched after global placement, so the check reads the detailed placement
flow-check-place: flow-check

# picture of the placed design
flow-image: $(FLOW_DIR)/detail.odb
	DEF=$(FLOW_DIR)/detail.def IMAGE=$(FLOW_DIR)/detail.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_DIR)/logs/image.log 2>&1

FORCE:
.PHONY: flow flow-check flow-check-place flow-image FORCE

# the check must fail on a layout with known faults
flow-check-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --netlist tests/cases/floorplan_bad/netlist.v --settings flow/settings.tcl \
	  --chains tests/cases/floorplan_bad/scan_chains.tsv
.PHONY: flow-check-bad

# setup slack by path class on one stage's database: make stage-slack SLACK_STAGE=detail
SLACK_STAGE ?= detail

$(FLOW_DIR)/reports/stage_slack_%.tsv: $(FLOW_DIR)/%.odb flow/stage_slack.tcl
	export SLACK_STAGE=$*; $(call pnr_run,flow/stage_slack.tcl,$(FLOW_DIR)/logs/stage_slack_$*.log,$@)

stage-slack: $(FLOW_DIR)/reports/stage_slack_$(SLACK_STAGE).tsv
	cat $<
.PHONY: stage-slack

# congestion map and placement by unit of one placed stage: make stage-pictures SLACK_STAGE=detail
$(FLOW_DIR)/reports/closure_%/gcells.tsv: $(FLOW_DIR)/%.odb flow/closure_report.tcl
	export CLOSURE_STAGE=$*; $(call pnr_run,flow/closure_report.tcl,$(FLOW_DIR)/logs/closure_$*.log,$@)

$(FLOW_DIR)/reports/closure_%/congestion.png: $(FLOW_DIR)/reports/closure_%/gcells.tsv scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py congestion --def $(FLOW_DIR)/$*.def --gcells $< --height $(PICTURE_HEIGHT) \
	  --out $@

$(FLOW_DIR)/reports/closure_%/placement.png: $(FLOW_DIR)/%.odb scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/layout_picture.py placement --def $(FLOW_DIR)/$*.def --netlist $(FLOW_DIR)/$*.v \
	  --height $(PICTURE_HEIGHT) --out $@

.PRECIOUS: $(FLOW_DIR)/reports/closure_%/gcells.tsv
stage-pictures: $(FLOW_DIR)/reports/closure_$(SLACK_STAGE)/congestion.png $(FLOW_DIR)/reports/closure_$(SLACK_STAGE)/placement.png
.PHONY: stage-pictures
