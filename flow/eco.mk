# functional ECO on the routed base, one stage per late change
# Stage 1 (the write-back cancel) changes the base's final database, and stage 2 (the scrub flags) changes
# stage 1's. Each stage's RTL and bench are the frozen ones with the patches in eco/ up to its own applied in
# order, and each stage's database is kept and proved equal to the netlist synthesized from that RTL.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAGE_DIR_1 := $(ECO_DIR)/stage1
ECO_STAGE_DIR_2 := $(ECO_DIR)
ECO_CELL_LIBS = $(foreach lib,$(SS_LIBS),--lib $(lib))
TB_SOURCES := $(sort $(wildcard tb/*.sv tb/models/*.sv))

# Each stage is patched at the signals whose definition its RTL change rewrites. A signal for which the patch
# proves no base net of its old function, or no driver of its new one, leaves the registers that read it to be
# patched at their own inputs, and the patch report lists it.
ECO_CUTS_1 := u_hazard.stall_head u_hazard.fill_blocked
ECO_CUTS_2 := u_ring.read_value

# Signal bits patched only by holding a term of their old cone at a constant. On the base of a16b06b synthesis
# merged the scrub-location compare of each fill_blocked bit into some of its readers (the fill request and, through
# it, the stall term), so that moving the loads of the nets that compute fill_blocked whole left 521 registers
# reading its old function; holding the compare at 0 reaches every reader.
ECO_HELD_1 := u_hazard.fill_blocked[0] u_hazard.fill_blocked[1]
ECO_HELD_2 :=

# the layout each stage starts from, and the references before and after it
ECO_START_1 := $(FLOW_DIR)
ECO_START_2 := $(ECO_STAGE_DIR_1)/flow
ECO_OLD_REF_1 := $(ECO_DIR)/base_ref.json
ECO_OLD_REF_2 := $(ECO_STAGE_DIR_1)/new_ref.json
ECO_START_REGISTERS_1 := --base-registers $(SYNTH_DIR)/synth_registers.tsv
ECO_START_REGISTERS_2 := $(ECO_START_REGISTERS_1) --base-registers $(ECO_STAGE_DIR_1)/synth/synth_registers.tsv
# prefixes of the names of new cells and nets
ECO_PREFIX_1 := eco
ECO_PREFIX_2 := eco2

# Where a net's proof over cut nets fails, the patch script tries each candidate base net once more as one SAT miter
# over both whole cones, with every base net one shared variable; on stage 1 this took the patch from 6,268 copied
# cells to 39.
# Every changed point is patched from the changed netlist's cone, whose gates synthesis mapped for the clock, not
# built from the changed RTL's own AND and XOR gates (--reference-seconds 0). On the base of a16b06b the proofs
# behind such a build gave no answer in 60 s for most tracker state points of stage 1, and the 23 points built
# within 5 s put chains of up to twelve AND gates behind mem_req_ready: stage 1 ended at -107.8 ps of setup.
ECO_PATCH_OPTIONS := --union-proof --reference-seconds 0
ECO_STAGE_OPTIONS_1 = $(ECO_PATCH_OPTIONS) $(foreach term,$(ECO_HELD_1),--held-term '$(term)')
ECO_STAGE_OPTIONS_2 = $(ECO_PATCH_OPTIONS) $(foreach term,$(ECO_HELD_2),--held-term '$(term)')

# $(call eco_stage,N): sources, points, logic patch, layout and equivalence of stage N
define eco_stage
ECO_STAGE_PATCHES_$(1) := $$(wordlist 1,$(1),$(ECO_PATCHES))

$(ECO_STAGE_DIR_$(1))/src.stamp: FORCE
	$$(call stamp,$$@,$$(ECO_STAGE_PATCHES_$(1)) $(RTL_FILES) $(TB_SOURCES))

$(ECO_STAGE_DIR_$(1))/src/patched: $(ECO_STAGE_DIR_$(1))/src.stamp
	rm -rf $(ECO_STAGE_DIR_$(1))/src
	mkdir -p $(ECO_STAGE_DIR_$(1))/src
	cp -r rtl tb doc $(ECO_STAGE_DIR_$(1))/src/
	for patch in $$(ECO_STAGE_PATCHES_$(1)); do \
	  patch -d $(ECO_STAGE_DIR_$(1))/src -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@

$(call eco_tool_rules,$(ECO_STAGE_DIR_$(1)))

# the signal list, rewritten only when it changes
$(ECO_STAGE_DIR_$(1))/cuts.txt: FORCE
	@mkdir -p $(ECO_STAGE_DIR_$(1))
	@printf '%s\n' $(ECO_CUTS_$(1)) > $$@.new.$$$$$$$$; if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv -f $$@.new.$$$$$$$$ $$@; fi

$(ECO_STAGE_DIR_$(1))/points.tsv: $(ECO_OLD_REF_$(1)) $(ECO_STAGE_DIR_$(1))/new_ref.json \
  $(ECO_STAGE_DIR_$(1))/synth/$(TOP).v scripts/eco_points.py $(ECO_STAGE_DIR_$(1))/cuts.txt
	python3 scripts/eco_points.py --base $(ECO_OLD_REF_$(1)) --new $(ECO_STAGE_DIR_$(1))/new_ref.json \
	  --registers $(SYNTH_DIR)/synth_registers.tsv --registers $(ECO_STAGE_DIR_$(1))/synth/synth_registers.tsv \
	  $(foreach cut,$(ECO_CUTS_$(1)),--cut $(cut)) --out $$@

# the patch script's options, rewritten only when they change
$(ECO_STAGE_DIR_$(1))/options.txt: FORCE
	@mkdir -p $(ECO_STAGE_DIR_$(1))
	@printf '%s\n' $(ECO_STAGE_OPTIONS_$(1)) > $$@.new.$$$$$$$$; if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv -f $$@.new.$$$$$$$$ $$@; fi

$(ECO_STAGE_DIR_$(1))/patch.tcl: $(ECO_STAGE_DIR_$(1))/points.tsv $(ECO_START_$(1))/final.odb scripts/eco_patch.py \
  scripts/eco_reference.py $(ECO_STAGE_DIR_$(1))/options.txt
	python3 scripts/eco_patch.py $(ECO_STAGE_OPTIONS_$(1)) --base $(ECO_START_$(1))/final.v $(ECO_START_REGISTERS_$(1)) \
	  --new $(ECO_STAGE_DIR_$(1))/synth/$(TOP).v --new-registers $(ECO_STAGE_DIR_$(1))/synth/synth_registers.tsv \
	  --points $$< --old-ref $(ECO_OLD_REF_$(1)) --new-ref $(ECO_STAGE_DIR_$(1))/new_ref.json \
	  $$(ECO_CELL_LIBS) --prefix $(ECO_PREFIX_$(1)) --tcl $$@ --report $(ECO_STAGE_DIR_$(1))/patch.txt > $(ECO_STAGE_DIR_$(1))/patch.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(ECO_STAGE_DIR_$(1))/patch.log; exit 1; }

# the changed layout, then the same final stage as the base
$(ECO_STAGE_DIR_$(1))/flow/fill.odb: $(ECO_STAGE_DIR_$(1))/patch.tcl $(ECO_START_$(1))/final.odb flow/eco.tcl \
  $(FLOW_COMMON) $(ECO_REPAIR_SETTINGS)
	export ECO_BASE_DIR=$(ECO_START_$(1)) ECO_PATCH=$(ECO_STAGE_DIR_$(1))/patch.tcl ECO_PREFIX=$(ECO_PREFIX_$(1)); \
	  $$(call pnr_run_in,$(ECO_STAGE_DIR_$(1))/flow,flow/eco.tcl,$(ECO_STAGE_DIR_$(1))/flow/logs/eco.log,$$@)

$(ECO_STAGE_DIR_$(1))/flow/final.odb: $(ECO_STAGE_DIR_$(1))/flow/fill.odb flow/final.tcl
	$$(call pnr_run_in,$(ECO_STAGE_DIR_$(1))/flow,flow/final.tcl,$(ECO_STAGE_DIR_$(1))/flow/logs/final.log,$$@)

$(ECO_STAGE_DIR_$(1))/flow/final.v $(ECO_STAGE_DIR_$(1))/flow/final.def: $(ECO_STAGE_DIR_$(1))/flow/final.odb ;
$(ECO_STAGE_DIR_$(1))/flow/scan_chains.tsv: $(ECO_STAGE_DIR_$(1))/flow/fill.odb ;

# the stage's layout netlist against the netlist of its own RTL, register by register
# Each library clock gate counts as the enable of its flip-flops, so that the base's clock-gate copies need no
# partner; eco-equiv-bad shows that a copy with another enable is still found.
$(ECO_STAGE_DIR_$(1))/equiv/proved: $(ECO_STAGE_DIR_$(1))/flow/final.v $(ECO_STAGE_DIR_$(1))/synth/$(TOP).v $(ECO_EQUIV_JOB)
	rm -rf $(ECO_STAGE_DIR_$(1))/equiv
	mkdir -p $(ECO_STAGE_DIR_$(1))/equiv/layout/in
	python3 scripts/strip_port.py scan_out $(ECO_STAGE_DIR_$(1))/synth/$(TOP).v > $(ECO_STAGE_DIR_$(1))/equiv/layout/in/golden.v
	python3 scripts/strip_port.py scan_out $(ECO_STAGE_DIR_$(1))/flow/final.v > $(ECO_STAGE_DIR_$(1))/equiv/layout/in/net.v
	$$(call equiv_run,$(ECO_STAGE_DIR_$(1))/equiv/layout,$(ECO_EQUIV_JOB))
	touch $$@

eco-stage$(1): $(ECO_STAGE_DIR_$(1))/flow/final.odb
eco-equiv$(1): $(ECO_STAGE_DIR_$(1))/equiv/proved
.PHONY: eco-stage$(1) eco-equiv$(1)
endef
$(eval $(call eco_stage,1))
$(eval $(call eco_stage,2))

ECO_FLOW_DIR := $(ECO_STAGE_DIR_2)/flow
ECO_VIEW_DIR := $(ECO_FLOW_DIR)/views

# the revision's design description for sign-off: the same files, taken from the patched copy
$(ECO_DIR)/design.json: design.json $(ECO_DIR)/src/patched
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda path: "$(ECO_DIR)/src/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [move(f) for f in d["bench"]["inc"]]; d["model"] = move(d["model"]); \
	  json.dump(d, open("$@", "w"), indent=2)'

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

# own checks of the revision
# The late-change targets that sign-off does not measure: base instances moved, and every new flip-flop on an
# existing leaf of its clock's tree and in an existing scan chain. Then the shift through every chain, four-state
# reset and the clock trees of the revision's netlist, and each stage's equivalence.
ECO_MOVE_LIMIT := 500
ECO_CHECK_DIR := $(ECO_DIR)/checks

$(ECO_FLOW_DIR)/reports/clock_tree_%.rpt: $(ECO_FLOW_DIR)/final.odb flow/clock_tree.tcl
	export CLOCK_CORNER=$* CLOCK_REPORT=$@; \
	  $(call pnr_run_in,$(ECO_FLOW_DIR),flow/clock_tree.tcl,$(ECO_FLOW_DIR)/logs/clock_tree_$*.log,$@)

eco-targets: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/scan_chains.tsv
	python3 scripts/eco_check.py --start $(FLOW_DIR)/final.def --start-chains $(FLOW_DIR)/scan_chains.tsv \
	  --final $(ECO_FLOW_DIR)/final.def --final-chains $(ECO_FLOW_DIR)/scan_chains.tsv --max-moved $(ECO_MOVE_LIMIT)

# the same check on layouts that break each target must fail, each for its own reason
ECO_BAD_CASES := tests/cases/eco_targets_bad
eco_check_bad = ! python3 scripts/eco_check.py --start $(ECO_BAD_CASES)/start.def --start-chains $(ECO_BAD_CASES)/start_chains.tsv \
  --final $(ECO_BAD_CASES)/$(1) --final-chains $(ECO_BAD_CASES)/$(2) --max-moved 2 > $(ECO_CHECK_DIR)/$(basename $(1)).log \
  && grep -q '$(3)' $(ECO_CHECK_DIR)/$(basename $(1)).log

eco-targets-bad:
	@mkdir -p $(ECO_CHECK_DIR)
	$(call eco_check_bad,moved.def,start_chains.tsv,base instances moved$(comma) more than 2)
	$(call eco_check_bad,new_clock.def,new_chains.tsv,clocks no flip-flop of the start)
	$(call eco_check_bad,new_chain.def,new_chain_chains.tsv,which the start does not have)
	$(call eco_check_bad,new_order.def,new_order_chains.tsv,does not take its scan input from f2)

# the stage proof on copies of the revision's netlist with one fault each must find a difference: a gate of
# another function, and a clock-gate copy that reads the enable of another gate
ECO_EQUIV_BAD_DIR := $(ECO_CHECK_DIR)/equiv-bad
define eco_equiv_bad
	rm -rf $(ECO_EQUIV_BAD_DIR)/$(1)
	mkdir -p $(ECO_EQUIV_BAD_DIR)/$(1)/layout/in
	python3 scripts/strip_port.py scan_out $(ECO_STAGE_DIR_2)/synth/$(TOP).v > $(ECO_EQUIV_BAD_DIR)/$(1)/layout/in/golden.v
	python3 $(2) $(ECO_FLOW_DIR)/final.v > $(ECO_EQUIV_BAD_DIR)/$(1)/faulty.v
	python3 scripts/strip_port.py scan_out $(ECO_EQUIV_BAD_DIR)/$(1)/faulty.v > $(ECO_EQUIV_BAD_DIR)/$(1)/layout/in/net.v
	! ( $(call equiv_run,$(ECO_EQUIV_BAD_DIR)/$(1)/layout,$(ECO_EQUIV_JOB)) )
	$(call equiv_refuted,$(ECO_EQUIV_BAD_DIR)/$(1)/layout)
endef

eco-equiv-bad: $(ECO_FLOW_DIR)/final.v $(ECO_STAGE_DIR_2)/synth/$(TOP).v $(ECO_EQUIV_JOB)
	$(call eco_equiv_bad,gate,tests/cases/equiv_gate_bad.py)
	$(call eco_equiv_bad,clock_gate,tests/cases/equiv_icg_bad.py)

eco-checks: eco
	@failed=0; \
	$(MAKE) eco-targets || failed=1; \
	$(MAKE) eco-targets-bad || failed=1; \
	$(MAKE) eco-equiv1 eco-equiv2 || failed=1; \
	$(MAKE) eco-equiv-bad || failed=1; \
	$(MAKE) reset-x-netlist NETLIST=$(ECO_FLOW_DIR)/final.v CHECK_SIM_DIR=$(ECO_CHECK_DIR) || failed=1; \
	$(MAKE) scan-shift NETLIST=$(ECO_FLOW_DIR)/final.v CHAINS=$(ECO_FLOW_DIR)/scan_chains.tsv \
	  CHECK_SIM_DIR=$(ECO_CHECK_DIR) || failed=1; \
	$(MAKE) scan-shift-bad NETLIST=$(ECO_FLOW_DIR)/final.v CHAINS=$(ECO_FLOW_DIR)/scan_chains.tsv \
	  CHECK_SIM_DIR=$(ECO_CHECK_DIR) || failed=1; \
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
	echo "make signoff-eco: own checks $$own, sign-off $$command"; \
	test $$own -eq 0 -a $$command -eq 0

.PHONY: eco eco-checks eco-signoff eco-targets eco-targets-bad eco-equiv-bad

# the loads that the revision puts on the base's nets, with wires and slack before and after, for the closure
# record: every net of the base that gains pins of new cells, measured on each layout with its own extracted
# wires (sign-off's parasitics where a sign-off run has written them)
ECO_LOADS_DIR := $(ECO_DIR)/loads
eco_loads_spef = $(firstword $(wildcard build/signoff/$(1)/parasitics/SS.spef))

eco-loads: $(FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.def
	@mkdir -p $(ECO_LOADS_DIR)
	python3 scripts/eco_taps.py --start $(FLOW_DIR)/final.def --final $(ECO_FLOW_DIR)/final.def --out $(ECO_LOADS_DIR)/taps.tsv
	export LOADS_DB=$(FLOW_DIR)/final.odb LOADS_NETS=$(ECO_LOADS_DIR)/taps.tsv LOADS_OUT=$(ECO_LOADS_DIR)/base.txt \
	  LOADS_SPEF=$(call eco_loads_spef,gavle_l2); \
	  $(call pnr_run_in,$(ECO_LOADS_DIR)/base,flow/eco_loads.tcl,$(ECO_LOADS_DIR)/base.log,$(ECO_LOADS_DIR)/base.txt)
	export LOADS_DB=$(ECO_FLOW_DIR)/final.odb LOADS_NETS=$(ECO_LOADS_DIR)/taps.tsv LOADS_OUT=$(ECO_LOADS_DIR)/revision.txt \
	  LOADS_SPEF=$(call eco_loads_spef,gavle_l2-eco); \
	  $(call pnr_run_in,$(ECO_LOADS_DIR)/revision,flow/eco_loads.tcl,$(ECO_LOADS_DIR)/revision.log,$(ECO_LOADS_DIR)/revision.txt)
	python3 scripts/eco_loads.py --taps $(ECO_LOADS_DIR)/taps.tsv --before $(ECO_LOADS_DIR)/base.txt \
	  --after $(ECO_LOADS_DIR)/revision.txt --patch-prefix $(ECO_PREFIX_1) --patch-prefix $(ECO_PREFIX_2) \
	  --out $(ECO_LOADS_DIR)/loads.tsv --rst $(ECO_LOADS_DIR)/loads.rst --below 80

.PHONY: eco-loads
