# the 1.1 GHz speed grade, level gavle_l2-1100
# The grade is the frozen RTL and the base's synthesized netlist, laid out by the same stages as the base in a
# folder of its own, with the core clock at 909 ps (constraints/gavle_l2-1100) and the grade's settings, which
# override the base's (flow/gavle_l2-1100.tcl). Each target below runs make again with the grade's folder,
# constraints and settings, so every layout, view and check rule of the base serves the grade unchanged.
GRADE := gavle_l2-1100
GRADE_DIR := build/$(GRADE)
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_SDC := constraints/$(GRADE)/func.sdc
GRADE_SETTINGS := flow/$(GRADE).tcl
GRADE_VARS := FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_SDC=$(GRADE_SDC) FLOW_SETTINGS=$(GRADE_SETTINGS) \
  EQUIV_DIR=$(GRADE_DIR)/equiv CLOCK_LEVEL=$(GRADE)

# the grade's design description for sign-off: the base's, with the core clock at 909 ps and the grade's
# constraints and settings
$(GRADE_DIR)/design.json: design.json flow/grade.mk
	@mkdir -p $(GRADE_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); \
	  [c.update(period_ns=0.909, target_ns=0.909) for c in d["clocks"] if c["port"] == "clk"]; \
	  d["flow"] = {"config": "$(GRADE_SETTINGS)", "sdc": ["$(GRADE_SDC)", "constraints/$(GRADE)/shift.sdc"]}; \
	  json.dump(d, open("$@", "w"), indent=2)'

# placement: synthesis and layout through detailed placement, with the picture of the placed design
flow-1100-place: $(SYNTH_DIR)/$(TOP).v $(GRADE_DIR)/design.json
	$(MAKE) $(GRADE_VARS) flow-detail flow-image

# every stage to GDS and the hand-off views
flow-1100: $(SYNTH_DIR)/$(TOP).v $(GRADE_DIR)/design.json
	$(MAKE) $(GRADE_VARS) flow-final views

# lock and design checks of the grade, which CI runs
# The grade's bench is not run in CI, since its RTL and testbench are the base's, which ci-function runs.
ci-1100-function: $(GRADE_DIR)/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design -j $(CI_FUNCTION_JOBS) --out build/signoff/ci-1100

# early sign-off run of the grade's placed design, and the floorplan and scan check of its placement
# The base's netlist is a prerequisite here, so that in CI the base's synthesis runs once, before either layout.
# Both checks read the placement, and each runs when the other fails.
ci-1100-place: $(SYNTH_DIR)/$(TOP).v $(GRADE_DIR)/design.json
	$(MAKE) $(GRADE_VARS) flow-detail

ci-1100-early: ci-1100-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_FLOW_DIR)/detail.def -j $(CI_EARLY_JOBS) --out build/signoff/early-1100

ci-1100-flow-check: ci-1100-place
	$(MAKE) $(GRADE_VARS) flow-check

ci-1100-layout: ci-1100-early ci-1100-flow-check

# the grade's whole sign-off run; SIGNOFF_FLAGS=--record writes its rows of runs/signoff.csv
signoff-1100-run: $(GRADE_DIR)/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(GRADE) $(SIGNOFF_FLAGS)

.PHONY: flow-1100-place flow-1100 ci-1100-function ci-1100-place ci-1100-early ci-1100-flow-check ci-1100-layout \
  signoff-1100-run

# own checks of the grade's routed design beside the sign-off command, each beside its bad case
# every check runs even after one fails, and the target fails if any did
GRADE_SIM_DIR := $(GRADE_DIR)/sim
GRADE_NETLIST := NETLIST=$(GRADE_FLOW_DIR)/final.v CHAINS=$(GRADE_FLOW_DIR)/scan_chains.tsv CHECK_SIM_DIR=$(GRADE_SIM_DIR)

own-checks-1100: flow-1100
	@failed=0; \
	$(MAKE) $(GRADE_VARS) flow-check || failed=1; \
	$(MAKE) flow-check-bad || failed=1; \
	$(MAKE) $(GRADE_VARS) targets || failed=1; \
	$(MAKE) targets-bad || failed=1; \
	$(MAKE) $(GRADE_VARS) clock-tree || failed=1; \
	$(MAKE) clock-tree-bad || failed=1; \
	$(MAKE) clock-tree-1100-bad || failed=1; \
	$(MAKE) scan-shift $(GRADE_NETLIST) || failed=1; \
	$(MAKE) scan-shift-bad $(GRADE_NETLIST) || failed=1; \
	$(MAKE) reset-x-netlist $(GRADE_NETLIST) || failed=1; \
	$(MAKE) reset-x-bad CHECK_SIM_DIR=$(GRADE_SIM_DIR) || failed=1; \
	$(MAKE) $(GRADE_VARS) equiv-routed || failed=1; \
	$(MAKE) $(GRADE_VARS) equiv-routed-bad || failed=1; \
	test $$failed -eq 0

# the base's faulty tree must fail the grade's limits too, and a tree with 95 ps of skew, within the base's
# limits, must fail the grade's
clock-tree-1100-bad:
	@mkdir -p $(GRADE_DIR)
	! python3 scripts/check_clock_tree.py --level $(GRADE) SS=tests/cases/clock_tree_bad.rpt
	python3 scripts/check_clock_tree.py SS=tests/cases/clock_tree_1100_bad.rpt
	! python3 scripts/check_clock_tree.py --level $(GRADE) SS=tests/cases/clock_tree_1100_bad.rpt \
	  > $(GRADE_DIR)/clock_tree_bad.log
	cat $(GRADE_DIR)/clock_tree_bad.log
	grep -q '^FAIL SS clk: .*skew 95.0 ps (at most 90.9)$$' $(GRADE_DIR)/clock_tree_bad.log

.PHONY: own-checks-1100 clock-tree-1100-bad

# setup slack by path class on one of the grade's stages: make stage-slack-1100 SLACK_STAGE=detail
stage-slack-1100:
	$(MAKE) $(GRADE_VARS) stage-slack
.PHONY: stage-slack-1100

# congestion map and placement by unit of one of the grade's stages: make stage-pictures-1100 SLACK_STAGE=detail
stage-pictures-1100:
	$(MAKE) $(GRADE_VARS) stage-pictures
.PHONY: stage-pictures-1100

# closure figures of the grade's routed layout (make closure-1100), read with the grade's constraints and settings
# (in a make that runs on the grade's folder the base's rules already cover it)
ifneq ($(FLOW_DIR),$(GRADE_FLOW_DIR))
$(eval $(call closure_rules,$(GRADE_FLOW_DIR),1100))
$(GRADE_FLOW_DIR)/reports/closure/gcells.tsv: export FLOW_SDC := $(GRADE_SDC)
$(GRADE_FLOW_DIR)/reports/closure/gcells.tsv: export FLOW_SETTINGS := $(GRADE_SETTINGS)
endif

# pictures of the grade's routed layout for runs/: placement by unit, congestion of the final placement, routing
runs/grade-1100-layout.png: $(GRADE_FLOW_DIR)/final.def scripts/layout_picture.py scripts/gate_netlist.py
	$(PYTHON_EXE) scripts/layout_picture.py placement --def $(GRADE_FLOW_DIR)/final.def \
	  --netlist $(GRADE_FLOW_DIR)/final.v --height $(PICTURE_HEIGHT) --out $@

runs/grade-1100-congestion.png: $(GRADE_FLOW_DIR)/reports/closure/congestion.png
	cp $< $@

runs/grade-1100-routed.png: $(GRADE_FLOW_DIR)/final.def scripts/layout_image.tcl
	mkdir -p $(GRADE_FLOW_DIR)/logs
	DEF=$(GRADE_FLOW_DIR)/final.def IMAGE=$@ IMAGE_COPY=$(GRADE_FLOW_DIR)/routed_image.def IMAGE_HEIGHT=$(ROUTED_HEIGHT) \
	  QT_QPA_PLATFORM=offscreen timeout 900 openroad -exit -no_splash scripts/layout_image.tcl \
	  > $(GRADE_FLOW_DIR)/logs/routed_image.log 2>&1 || { rm -f $@; tail -n 20 $(GRADE_FLOW_DIR)/logs/routed_image.log; exit 1; }

pictures-1100: runs/grade-1100-layout.png runs/grade-1100-congestion.png runs/grade-1100-routed.png

# the grade alone: layout to GDS and views, pictures, its own checks and its whole sign-off run; every part runs,
# and a failure of any fails the target
signoff-1100:
	$(MAKE) flow-1100
	$(MAKE) -k pictures-1100; pictures=$$?; \
	$(MAKE) -k own-checks-1100; own=$$?; \
	$(MAKE) signoff-1100-run; command=$$?; \
	echo "make signoff-1100: pictures $$pictures, own checks $$own, sign-off $$command"; \
	test $$pictures -eq 0 -a $$own -eq 0 -a $$command -eq 0

.PHONY: pictures-1100 signoff-1100
