# functional ECO on the routed base: the RTL and bench of the revision are the frozen ones with eco/*.patch
# applied in order, and its layout is the base's final database changed by a script
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_VIEW_DIR := $(ECO_FLOW_DIR)/views
ECO_CELL_LIBS = $(foreach lib,$(SS_LIBS),--lib $(lib))
TB_SOURCES := $(sort $(wildcard tb/*.sv tb/models/*.sv))

$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(RTL_FILES) $(TB_SOURCES))

$(ECO_DIR)/src/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb $(ECO_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the revision's design description for sign-off: the same files, taken from the patched copy
$(ECO_DIR)/design.json: design.json $(ECO_DIR)/src/patched
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda path: "$(ECO_DIR)/src/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [move(f) for f in d["bench"]["inc"]]; d["model"] = move(d["model"]); \
	  json.dump(d, open("$@", "w"), indent=2)'

# points whose logic the change touches, and the patch of the routed database
$(ECO_DIR)/points.tsv: $(ECO_DIR)/base_ref.json $(ECO_DIR)/new_ref.json $(SYNTH_DIR)/$(TOP).v \
  $(ECO_DIR)/synth/$(TOP).v scripts/eco_points.py
	python3 scripts/eco_points.py --base $(ECO_DIR)/base_ref.json --new $(ECO_DIR)/new_ref.json \
	  --registers $(SYNTH_DIR)/synth_registers.tsv --registers $(ECO_DIR)/synth/synth_registers.tsv --out $@

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/points.tsv $(FLOW_DIR)/final.odb scripts/eco_patch.py
	python3 scripts/eco_patch.py --base $(FLOW_DIR)/final.v --base-registers $(SYNTH_DIR)/synth_registers.tsv \
	  --new $(ECO_DIR)/synth/$(TOP).v --new-registers $(ECO_DIR)/synth/synth_registers.tsv \
	  --points $< $(ECO_CELL_LIBS) --tcl $@ --report $(ECO_DIR)/patch.txt

# the changed layout, then the same final stage, GDS and views as the base
$(ECO_FLOW_DIR)/fill.odb: $(ECO_DIR)/patch.tcl $(FLOW_DIR)/final.odb flow/eco.tcl $(FLOW_COMMON) $(ECO_REPAIR_SETTINGS)
	export ECO_BASE_DIR=$(FLOW_DIR) ECO_PATCH=$(ECO_DIR)/patch.tcl; \
	  $(call pnr_run_in,$(ECO_FLOW_DIR),flow/eco.tcl,$(ECO_FLOW_DIR)/logs/eco.log,$@)

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/fill.odb flow/final.tcl
	$(call pnr_run_in,$(ECO_FLOW_DIR),flow/final.tcl,$(ECO_FLOW_DIR)/logs/final.log,$@)

$(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/scan_chains.tsv: $(ECO_FLOW_DIR)/final.odb ;
$(ECO_VIEW_DIR)/$(TOP).lef $(ECO_VIEW_DIR)/$(TOP).spef: $(ECO_FLOW_DIR)/final.odb ;

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb scripts/merge_gds.py
	timeout $(STAGE_TIMEOUT) $(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FLOW_DIR)/final.def $(GDS_ARGS) \
	  --top $(TOP) --out $@ > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }

$(ECO_VIEW_DIR)/func.sdc: constraints/func.sdc
	@mkdir -p $(ECO_VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEW_DIR)/$(TOP)_%.lib: $(ECO_FLOW_DIR)/final.odb $(ECO_VIEW_DIR)/func.sdc flow/views.tcl
	export VIEW_CORNER=$*; $(call pnr_run_in,$(ECO_FLOW_DIR),flow/views.tcl,$(ECO_FLOW_DIR)/logs/views_$*.log,$@)

$(ECO_VIEW_DIR)/$(TOP).sdc: $(ECO_VIEW_DIR)/$(TOP)_SS.lib ;

eco: $(ECO_FLOW_DIR)/final.gds $(ECO_VIEW_DIR)/$(TOP).sdc $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_$(corner).lib) \
  $(ECO_DIR)/design.json

# own checks of the revision: the shift through every chain, four-state reset and the clock trees
$(ECO_FLOW_DIR)/reports/clock_tree_%.rpt: $(ECO_FLOW_DIR)/final.odb flow/clock_tree.tcl
	export CLOCK_CORNER=$* CLOCK_REPORT=$@; \
	  $(call pnr_run_in,$(ECO_FLOW_DIR),flow/clock_tree.tcl,$(ECO_FLOW_DIR)/logs/clock_tree_$*.log,$@)

eco-checks: eco
	@failed=0; \
	$(MAKE) reset-x-netlist NETLIST=$(ECO_FLOW_DIR)/final.v || failed=1; \
	$(MAKE) scan-shift NETLIST=$(ECO_FLOW_DIR)/final.v CHAINS=$(ECO_FLOW_DIR)/scan_chains.tsv || failed=1; \
	$(MAKE) $(foreach corner,$(CLOCK_CORNERS),$(ECO_FLOW_DIR)/reports/clock_tree_$(corner).rpt) || failed=1; \
	python3 scripts/check_clock_tree.py $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(ECO_FLOW_DIR)/reports/clock_tree_$(corner).rpt) \
	  || failed=1; \
	python3 scripts/check_targets.py --netlist $(ECO_FLOW_DIR)/final.v || failed=1; \
	test $$failed -eq 0

# the revision's sign-off, with the base's layout as the start that [frozen] compares with
ECO_SIGNOFF_CONFIG := signoff/gavle_l2-eco.toml

eco-signoff: eco
	$(MAKE) -k eco-checks; own=$$?; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gavle_l2-eco $(SIGNOFF_FLAGS); command=$$?; \
	test $$own -eq 0 -a $$command -eq 0

.PHONY: eco eco-checks eco-signoff
