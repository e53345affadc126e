# gavle_l2: RTL to GDS, sign-off and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include tools/checks.mk
-include tools/sim.mk
-include model/model.mk

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/gavle_l2.toml

include flow/eco.mk
include flow/pictures.mk
include flow/grade.mk
include flow/handoff.mk

help:
	@echo "make ci       the checks that run on every landing"
	@echo "make bench    testbench runs on the RTL (sign-off's design and bench checks)"
	@echo "make flow     synthesis and layout through detailed placement"
	@echo "make signoff  the base, revision and speed grade from a clean checkout to GDS, own checks and sign-off runs"
	@echo "make signoff-1100  the 1.1 GHz speed grade alone; make flow-1100 its layout"
	@echo "make signoff-base  the base alone"
	@echo "make model    the protocol models (outside CI)"

# function checks
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# continuous integration
# The function and layout parts of the base and of the 1.1 GHz grade run side by side on the 15 cores of the CI
# machine. Sign-off's function checks take CI_FUNCTION_JOBS cores and the layout parts the rest. The base's layout
# part runs up to CI_LAYOUT_JOBS steps at once and the grade's one step more, with CI_THREADS threads a tool, and
# each early sign-off run times the six modes and corners at once (CI_EARLY_JOBS). The grade is placed from the
# base's netlist, so synthesis runs once, and its early run reads its own detailed placement. Its lock and design
# checks are short and share the function part's cores.
# CI_THREADS stays the flow's pinned count, so that synthesis and layout come out as in every other build.
CI_FUNCTION_JOBS ?= 9
CI_LAYOUT_JOBS ?= 2
CI_THREADS ?= 8
CI_EARLY_JOBS ?= 6

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out build/signoff/ci

# constraints, macros and supplies of the placed design, and the same check on a damaged copy
flow-checks: export CHECK_STAGE = detail
flow-checks: $(FLOW_DIR)/detail.odb
	$(call pnr_run,flow/checks.tcl,$(FLOW_DIR)/logs/checks.log)
	tail -n 1 $(FLOW_DIR)/logs/checks.log

flow-checks-bad: export CHECK_STAGE = detail
flow-checks-bad: export CHECK_DAMAGE = tests/cases/flow_checks_bad.tcl
flow-checks-bad: $(FLOW_DIR)/detail.odb
	! { $(call pnr_try,flow/checks.tcl,$(FLOW_DIR)/logs/checks_bad.log); }
	grep -q "overlap" $(FLOW_DIR)/logs/checks_bad.log
	grep -q "constraint matches nothing" $(FLOW_DIR)/logs/checks_bad.log
	grep -q "unconstrained endpoint" $(FLOW_DIR)/logs/checks_bad.log
	grep -q "supply pins are unconnected" $(FLOW_DIR)/logs/checks_bad.log

# the equivalence check on a netlist copy with one gate changed must fail
equiv-bad: $(FLOW_DIR)/detail.v
	mkdir -p build/equiv-bad
	python3 tests/cases/equiv_gate_bad.py $(FLOW_DIR)/detail.v > build/equiv-bad/detail_bad.v
	! $(MAKE) equiv-layout EQUIV_NETLIST=build/equiv-bad/detail_bad.v EQUIV_DIR=build/equiv-bad
	$(call equiv_refuted,build/equiv-bad/layout)

# the routed proof on copies of the routed netlist with one fault each must find a difference: a gate of another
# function, and a clock-gate copy that reads the enable of another gate
define equiv_routed_bad
	rm -rf $(EQUIV_DIR)/routed-bad/$(1)
	mkdir -p $(EQUIV_DIR)/routed-bad/$(1)/routed/in
	python3 scripts/strip_port.py scan_out $(SYNTH_DIR)/$(TOP).v > $(EQUIV_DIR)/routed-bad/$(1)/routed/in/golden.v
	python3 $(2) $(FLOW_DIR)/final.v > $(EQUIV_DIR)/routed-bad/$(1)/final_bad.v
	python3 scripts/strip_port.py scan_out $(EQUIV_DIR)/routed-bad/$(1)/final_bad.v \
	  > $(EQUIV_DIR)/routed-bad/$(1)/routed/in/net.v
	! ( $(call equiv_run,$(EQUIV_DIR)/routed-bad/$(1)/routed,$(EQUIV_ROUTED_JOB)) )
	$(call equiv_refuted,$(EQUIV_DIR)/routed-bad/$(1)/routed)
endef

equiv-routed-bad: $(FLOW_DIR)/final.v $(SYNTH_DIR)/$(TOP).v $(EQUIV_ROUTED_JOB)
	$(call equiv_routed_bad,gate,tests/cases/equiv_gate_bad.py)
	$(call equiv_routed_bad,clock_gate,tests/cases/equiv_icg_bad.py)

# early sign-off run on the placed design
ci-early: $(FLOW_DIR)/detail.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< -j $(CI_EARLY_JOBS) --out build/signoff/early

# layout through global placement and scan stitching, then its checks, each as soon as its input is there:
# the early sign-off run, equivalence of the synthesized netlist with the RTL and of the placed netlist with the
# synthesized one, the flow's checks and the floorplan and scan check, each bad case beside its check
# The early run takes longest and is listed first, to start as soon as the placed design is written.
ci-layout: ci-early equiv-rtl flow-checks flow-checks-bad equiv-layout equiv-bad flow-check flow-check-bad

# a failing part stops neither the other part nor the other checks, and fails the target at the end
ci:
	$(MAKE) -k -j $$(($(CI_LAYOUT_JOBS) + 2)) THREADS=$(CI_THREADS) ci-function ci-layout ci-1100-layout \
	  ci-1100-function ci-crossing ci-victim

# the held-bus rule of the ring's crossings in the project's simulator, which sign-off's bench may not check
ci-crossing: ring-crossing ring-crossing-bad

# the bench run backpressure on the RTL copy without the victim buffer entry reservation and its second
# read, which is the pipeline model's counterexample, must fail, and so must its stray fill case on the RTL
# copy that takes a fill before its tracker's command is sent
ci-victim: victim-arrival-bad stray-fill-bad

.PHONY: help bench ci ci-function ci-layout ci-crossing ci-victim ci-early flow-checks flow-checks-bad equiv-bad \
  equiv-routed-bad

# every stage from synthesis to GDS and the hand-off views, then the whole sign-off run
# With the routed database at about 200 MB, the sign-off command runs up to five timing sessions side by side.
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# the specification's cell count and threshold mix, and the same check on netlists that break each
targets: $(FLOW_DIR)/final.odb
	python3 scripts/check_targets.py --netlist $(FLOW_DIR)/final.v

targets-bad:
	! python3 scripts/check_targets.py --netlist tests/cases/targets_bad/netlist.v
	! python3 scripts/check_targets.py --netlist tests/cases/targets_bad/unknown_cell.v
	mkdir -p build/targets-bad
	python3 tests/cases/targets_bad/oversize.py > build/targets-bad/oversize.v
	! python3 scripts/check_targets.py --netlist build/targets-bad/oversize.v > build/targets-bad/oversize.log
	cat build/targets-bad/oversize.log
	grep -q '^FAIL cells as placed' build/targets-bad/oversize.log

# where the cells of the synthesized netlist are, and the same script on a netlist that its report does not match
cell-plan: $(SYNTH_DIR)/$(TOP).v
	python3 scripts/cell_plan.py --netlist $(SYNTH_DIR)/$(TOP).v --registers $(SYNTH_DIR)/synth_registers.tsv \
	  --results $(SYNTH_DIR)/synth_results.txt --out $(SYNTH_DIR)/cell_plan.rst \
	  --detail $(SYNTH_DIR)/cell_plan_registers.tsv

cell-plan-bad: $(SYNTH_DIR)/$(TOP).v
	mkdir -p build/cell-plan-bad
	python3 tests/cases/cell_plan_bad.py $(SYNTH_DIR)/synth_results.txt > build/cell-plan-bad/synth_results.txt
	! python3 scripts/cell_plan.py --netlist $(SYNTH_DIR)/$(TOP).v --registers $(SYNTH_DIR)/synth_registers.tsv \
	  --results build/cell-plan-bad/synth_results.txt --out build/cell-plan-bad/cell_plan.rst \
	  > build/cell-plan-bad/cell_plan.log
	grep '^FAIL' build/cell-plan-bad/cell_plan.log
	test "$$(grep -c '^FAIL' build/cell-plan-bad/cell_plan.log)" -eq 1
	grep -q '^FAIL cells: ' build/cell-plan-bad/cell_plan.log

# own checks of the routed design, beside the sign-off command
# every check runs even after one fails, and the target fails if any did
own-checks: views
	@failed=0; \
	$(MAKE) reset-x || failed=1; \
	$(MAKE) equiv-routed || failed=1; \
	$(MAKE) reset-x-netlist NETLIST=$(FLOW_DIR)/final.v || failed=1; \
	$(MAKE) scan-shift NETLIST=$(FLOW_DIR)/final.v CHAINS=$(FLOW_DIR)/scan_chains.tsv || failed=1; \
	$(MAKE) flow-check || failed=1; \
	$(MAKE) targets-bad || failed=1; \
	$(MAKE) targets || failed=1; \
	$(MAKE) cell-plan-bad || failed=1; \
	$(MAKE) cell-plan || failed=1; \
	$(MAKE) clock-tree-bad || failed=1; \
	$(MAKE) clock-tree || failed=1; \
	test $$failed -eq 0

# the base: its own checks and its whole sign-off run; every check runs, and a failure of either part fails it
signoff-base: views pictures
	$(MAKE) -k own-checks; own=$$?; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); command=$$?; \
	test $$own -eq 0 -a $$command -eq 0

# all three levels from a clean checkout: the base, its revision and the 1.1 GHz speed grade. The base goes to GDS
# first. Its own checks and whole sign-off run then go beside the layouts and own checks of the revision and then of
# the speed grade, one after the other (a layout session takes under 4 GB), and the revision's and the grade's
# sign-off runs follow the base's, one at a time, since each run plans its sessions for the whole machine's memory:
# a whole run beside a timing run of the other revision took the machine to 36.9 GB in use of its 47 GB, so two
# whole runs do not fit side by side. The base's run, which has the machine to itself only once the others are
# built and checked, takes SIGNOFF_BESIDE_JOBS cores. Once the runs have ended, the hand-off views of all three
# levels are collected and read back on their layouts against the runs' reports (make handoff), and each read-back
# meets its bad input (make handoff-readback-bad, handoff-readback-bad-1100). The machine's memory in use is sampled
# every 30 s (memory.txt).
# A release run: make signoff SIGNOFF_FLAGS=--release, which compares the figures with runs/signoff.csv; the
# sign-off command takes --record only in a run of its own.
SIGNOFF_BESIDE_JOBS ?= 6
SIGNOFF_LOG_DIR := build/signoff-logs

signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@date -u +%s > $(SIGNOFF_LOG_DIR)/start
	@rm -f $(SIGNOFF_LOG_DIR)/memory.txt $(SIGNOFF_LOG_DIR)/memory.stop
	@( n=0; while [ ! -e $(SIGNOFF_LOG_DIR)/memory.stop ] && [ $$n -lt 1440 ]; do n=$$((n + 1)); \
	  echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')" >> $(SIGNOFF_LOG_DIR)/memory.txt; sleep 30; done ) &
	@echo "make signoff: started $$(date -u '+%Y-%m-%d %H:%M UTC')"
	$(MAKE) views pictures
	( $(MAKE) -k eco-checks > $(SIGNOFF_LOG_DIR)/eco-checks.log 2>&1; echo $$? > $(SIGNOFF_LOG_DIR)/eco-checks.rc; \
	  { $(MAKE) flow-1100 && { $(MAKE) -k pictures-1100; pictures=$$?; $(MAKE) -k own-checks-1100; \
	    test $$? -eq 0 -a $$pictures -eq 0; }; } > $(SIGNOFF_LOG_DIR)/grade-checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOG_DIR)/grade-checks.rc ) & \
	$(MAKE) -k signoff-base SIGNOFF_JOBS=$(SIGNOFF_BESIDE_JOBS); base=$$?; \
	wait; own=$$(cat $(SIGNOFF_LOG_DIR)/eco-checks.rc 2>/dev/null || echo 1); \
	grade_own=$$(cat $(SIGNOFF_LOG_DIR)/grade-checks.rc 2>/dev/null || echo 1); \
	echo "make signoff: the revision's layout and own checks ended with $$own ($(SIGNOFF_LOG_DIR)/eco-checks.log):"; \
	tail -n 15 $(SIGNOFF_LOG_DIR)/eco-checks.log; \
	echo "make signoff: the speed grade's layout and own checks ended with $$grade_own ($(SIGNOFF_LOG_DIR)/grade-checks.log):"; \
	tail -n 15 $(SIGNOFF_LOG_DIR)/grade-checks.log; \
	command=1; test -f $(ECO_DIR)/design.json && { \
	  $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gavle_l2-eco $(SIGNOFF_FLAGS); command=$$?; }; \
	grade=1; test -f $(GRADE_FLOW_DIR)/final.gds && { $(MAKE) signoff-1100-run; grade=$$?; }; \
	$(MAKE) -k handoff handoff-readback-bad handoff-readback-bad-1100 > $(SIGNOFF_LOG_DIR)/handoff.log 2>&1; handoff=$$?; \
	echo "make signoff: the hand-off views and their read-back ended with $$handoff ($(SIGNOFF_LOG_DIR)/handoff.log):"; \
	grep -E '^(FAIL|read-back)' $(SIGNOFF_LOG_DIR)/handoff.log | tail -n 40; tail -n 5 $(SIGNOFF_LOG_DIR)/handoff.log; \
	start=$$(cat $(SIGNOFF_LOG_DIR)/start); now=$$(date -u +%s); touch $(SIGNOFF_LOG_DIR)/memory.stop; \
	peak=$$(sort -k2 -n $(SIGNOFF_LOG_DIR)/memory.txt | tail -n 1); \
	echo "make signoff: base $$base, revision own checks $$own, revision sign-off $$command, speed grade own checks $$grade_own, speed grade sign-off $$grade, hand-off read-back $$handoff; ended $$(date -u '+%Y-%m-%d %H:%M UTC'), wall $$(( (now - start) / 3600 )) h $$(( (now - start) % 3600 / 60 )) min; machine memory in use at most $${peak#* } MB (at $${peak% *} UTC)" \
	  | tee $(SIGNOFF_LOG_DIR)/summary.txt; \
	test $$base -eq 0 -a $$own -eq 0 -a $$command -eq 0 -a $$grade_own -eq 0 -a $$grade -eq 0 -a $$handoff -eq 0

.PHONY: signoff signoff-base own-checks targets targets-bad cell-plan cell-plan-bad
