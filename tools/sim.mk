# four-state simulation of the reset and of scan shifting
SIM ?= poppy
SIM_TIMEOUT ?= 1800
CHECK_SIM_DIR ?= build/sim
CHECK_RTL_FILES = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
MACRO_MODELS = tb/models/l2_fault_pkg.sv $(sort $(filter-out %_pkg.sv,$(wildcard tb/models/*.sv)))
FLOW_DIR ?= build/flow
NETLIST ?= $(FLOW_DIR)/fill.v
CHAINS ?= $(FLOW_DIR)/scan_chains.tsv

# kit cell models
# The kit models the regular threshold only. The low and super-low threshold cells have the same
# functions, so their models are the regular ones renamed, written to the build folder.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS_R = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
CELL_MODELS = $(CELL_MODELS_R) $(CHECK_SIM_DIR)/cells/asap7_L.v $(CHECK_SIM_DIR)/cells/asap7_SL.v
CLOCK_GATE_MODEL = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(CHECK_SIM_DIR)/cells/asap7_%.v: $(CELL_MODELS_R)
	@mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(call sim_run,LOG,FILES,TOP,PLUSARGS): a run passes when it exits 0 and prints its PASS line
sim_run = mkdir -p $(dir $(1)) && timeout $(SIM_TIMEOUT) $(SIM) sim $(2) --top $(3) -nospecify --seed 1 $(4) > $(1) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(1) | tail -n 8; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1); then echo "failed (exit $$status), see $(1)"; exit 1; fi

# $(call sim_fail_run,LOG,FILES,TOP,PLUSARGS): a run on a faulty input must end with its FAIL line
sim_fail_run = mkdir -p $(dir $(1)) && timeout $(SIM_TIMEOUT) $(SIM) sim $(2) --top $(3) -nospecify --seed 1 $(4) > $(1) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(1) | tail -n 4; \
  if [ $$status -eq 0 ] || ! grep -q '^FAIL [a-z_]*: ' $(1); then echo "the faulty input was not found (exit $$status), see $(1)"; exit 1; fi; \
  echo "failed as it must on the faulty input"

# no control output unknown after reset
reset-x:
	$(call sim_run,$(CHECK_SIM_DIR)/reset_x/rtl.log,$(CHECK_RTL_FILES) $(MACRO_MODELS) -v $(CLOCK_GATE_MODEL) tests/reset_x_tb.sv,reset_x_tb)

reset-x-netlist: $(CELL_MODELS)
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	$(call sim_run,$(CHECK_SIM_DIR)/reset_x/$(notdir $(basename $(NETLIST))).log,$(MACRO_MODELS) $(foreach file,$(CELL_MODELS),-v $(file)) $(NETLIST) tests/reset_x_tb.sv,reset_x_tb)

# the same check on a copy of the RTL with one register's reset removed
reset-x-bad:
	rm -rf $(CHECK_SIM_DIR)/reset_x_bad
	mkdir -p $(CHECK_SIM_DIR)/reset_x_bad
	cp -r rtl $(CHECK_SIM_DIR)/reset_x_bad/rtl
	patch -s -p1 -d $(CHECK_SIM_DIR)/reset_x_bad < tests/cases/reset_x_bad.patch
	$(call sim_fail_run,$(CHECK_SIM_DIR)/reset_x_bad/rtl.log,$(addprefix $(CHECK_SIM_DIR)/reset_x_bad/,$(CHECK_RTL_FILES)) $(MACRO_MODELS) -v $(CLOCK_GATE_MODEL) tests/reset_x_tb.sv,reset_x_tb)

# shift through every chain of a scanned netlist, with the lengths from the chain table
chain_lengths = $$(awk -F'\t' 'NR > 1 { length_of[$$1]++ } END { for (chain in length_of) printf "+chain_length_%d=%d ", chain, length_of[chain] }' $(1))

scan-shift: $(CELL_MODELS)
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@test -f $(CHAINS) || { echo "no chain table $(CHAINS)"; exit 1; }
	$(call sim_run,$(CHECK_SIM_DIR)/scan_shift/$(notdir $(basename $(NETLIST))).log,$(MACRO_MODELS) $(foreach file,$(CELL_MODELS),-v $(file)) $(NETLIST) tests/scan_shift_tb.sv,scan_shift_tb,$(call chain_lengths,$(CHAINS)))

# the same shift with a chain table whose chain 3 is one flop short
scan-shift-bad: $(CELL_MODELS)
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(CHECK_SIM_DIR)/scan_shift_bad
	awk -F'\t' '$$1 != 3 || $$3 != 0' $(CHAINS) > $(CHECK_SIM_DIR)/scan_shift_bad/scan_chains.tsv
	$(call sim_fail_run,$(CHECK_SIM_DIR)/scan_shift_bad/$(notdir $(basename $(NETLIST))).log,$(MACRO_MODELS) $(foreach file,$(CELL_MODELS),-v $(file)) $(NETLIST) tests/scan_shift_tb.sv,scan_shift_tb,$(call chain_lengths,$(CHECK_SIM_DIR)/scan_shift_bad/scan_chains.tsv))

.PHONY: reset-x reset-x-netlist reset-x-bad scan-shift scan-shift-bad

# the held-bus rule of the ring's crossings, which the bench's crossing checker tests in every run of the
# project's simulator: the core reset run passes with no crossing message, and the same run on an RTL copy
# without the echo of a core reset fails on the checker's message
RING_CROSSING_DIR = $(CHECK_SIM_DIR)/ring_crossing
RING_CROSSING_BAD_DIR = $(CHECK_SIM_DIR)/ring_crossing_bad

ring-crossing:
	$(MAKE) sim TEST=reset_core SIM_DIR=$(RING_CROSSING_DIR)
	! grep -q "ring crossing:" $(RING_CROSSING_DIR)/reset_core.log

ring-crossing-bad:
	rm -rf $(RING_CROSSING_BAD_DIR)
	mkdir -p $(RING_CROSSING_BAD_DIR)
	cp -r rtl $(RING_CROSSING_BAD_DIR)/
	patch -s -p1 -d $(RING_CROSSING_BAD_DIR) < tests/cases/ring_echo_bad.patch
	! $(MAKE) sim TEST=reset_core SIM_DIR=$(RING_CROSSING_BAD_DIR) \
	  RTL_FILES="$(addprefix $(RING_CROSSING_BAD_DIR)/,$(RTL_FILES))" > $(RING_CROSSING_BAD_DIR)/make.log 2>&1
	grep -q "ring crossing: the ring side sampled the held status bus" $(RING_CROSSING_BAD_DIR)/reset_core.log
	@echo "failed as it must on the RTL copy without the echo"

.PHONY: ring-crossing ring-crossing-bad

# the bench run backpressure on RTL copies of the fill and victim unit: without the victim buffer entry
# reservation and without the second read of a victim, which is the reservation switched off in the
# pipeline model, the run must fail with a victim write-back that carries another line's data; without
# the reservation alone it passes, since the tracker then reads its victim again (a comparison, not a
# check)
VICTIM_ARRIVAL_BAD_DIR = $(CHECK_SIM_DIR)/victim_no_second_try
VICTIM_ARRIVAL_VARIANT_DIR = $(CHECK_SIM_DIR)/victim_no_reservation

victim-arrival-bad:
	rm -rf $(VICTIM_ARRIVAL_BAD_DIR)
	mkdir -p $(VICTIM_ARRIVAL_BAD_DIR)
	cp -r rtl $(VICTIM_ARRIVAL_BAD_DIR)/
	patch -s -p1 -d $(VICTIM_ARRIVAL_BAD_DIR) < tests/cases/victim_no_second_try.patch
	! $(MAKE) sim TEST=backpressure SIM_DIR=$(VICTIM_ARRIVAL_BAD_DIR) \
	  RTL_FILES="$(addprefix $(VICTIM_ARRIVAL_BAD_DIR)/,$(RTL_FILES))" > $(VICTIM_ARRIVAL_BAD_DIR)/make.log 2>&1
	grep -m 1 "^BENCH FAIL backpressure: victim line [0-9a-f]* data [0-9a-f]* matches no value the line held" \
	  $(VICTIM_ARRIVAL_BAD_DIR)/backpressure.log | cut -c 1-80
	@echo "failed as it must on the RTL copy without the reservation and the second read"

victim-arrival-variant:
	rm -rf $(VICTIM_ARRIVAL_VARIANT_DIR)
	mkdir -p $(VICTIM_ARRIVAL_VARIANT_DIR)
	cp -r rtl $(VICTIM_ARRIVAL_VARIANT_DIR)/
	patch -s -p1 -d $(VICTIM_ARRIVAL_VARIANT_DIR) < tests/cases/victim_no_reservation.patch
	$(MAKE) sim TEST=backpressure SIM_DIR=$(VICTIM_ARRIVAL_VARIANT_DIR) \
	  RTL_FILES="$(addprefix $(VICTIM_ARRIVAL_VARIANT_DIR)/,$(RTL_FILES))" > $(VICTIM_ARRIVAL_VARIANT_DIR)/make.log 2>&1
	@echo "the bench passes on the RTL copy without the reservation alone"

.PHONY: victim-arrival-bad victim-arrival-variant

# the bench run backpressure on an RTL copy in which a tracker takes a first fill beat as soon as its
# command is issued, as before the mend: the stray fill case must fail on its clean miss and on its
# write-back-and-read, a fill sent while the tracker's command (or its second beat) waits for
# mem_req_ready being taken as the read's own fill
STRAY_FILL_BAD_DIR = $(CHECK_SIM_DIR)/stray_fill_bad

stray-fill-bad:
	rm -rf $(STRAY_FILL_BAD_DIR)
	mkdir -p $(STRAY_FILL_BAD_DIR)
	cp -r rtl $(STRAY_FILL_BAD_DIR)/
	patch -s -p1 -d $(STRAY_FILL_BAD_DIR) < tests/cases/stray_fill_bad.patch
	! $(MAKE) sim TEST=backpressure SIM_DIR=$(STRAY_FILL_BAD_DIR) \
	  RTL_FILES="$(addprefix $(STRAY_FILL_BAD_DIR)/,$(RTL_FILES))" > $(STRAY_FILL_BAD_DIR)/make.log 2>&1
	grep -m 1 "^BENCH FAIL backpressure: stray fill case of bank 0 (clean miss, command held): read id [0-9]* of line [0-9a-f]* answered at cycle [0-9]*, before its own fill" \
	  $(STRAY_FILL_BAD_DIR)/backpressure.log | cut -c 1-120
	grep -m 1 "^BENCH FAIL backpressure: stray fill case of bank 0 (write-back-and-read, second command beat held): read id [0-9]* of line [0-9a-f]* answered at cycle [0-9]*, before its own fill" \
	  $(STRAY_FILL_BAD_DIR)/backpressure.log | cut -c 1-120
	@echo "failed as it must on the RTL copy that takes a fill before its command is sent"

.PHONY: stray-fill-bad

# one bench run with the slice at four words a cycle, on an RTL copy whose WORDS_PER_CYCLE default is 4 (the
# bench instantiates the slice with its defaults): make sim-words4 TEST=backpressure
SIM_WORDS4_DIR = $(CHECK_SIM_DIR)/words4

sim-words4:
	rm -rf $(SIM_WORDS4_DIR)
	mkdir -p $(SIM_WORDS4_DIR)
	cp -r rtl $(SIM_WORDS4_DIR)/
	sed -i 's/^\(  parameter int WORDS_PER_CYCLE = \)8$$/\14/' $(SIM_WORDS4_DIR)/rtl/gavle_l2.sv
	grep -q '^  parameter int WORDS_PER_CYCLE = 4$$' $(SIM_WORDS4_DIR)/rtl/gavle_l2.sv
	$(MAKE) sim TEST=$(TEST) SIM_DIR=$(SIM_WORDS4_DIR) RTL_FILES="$(addprefix $(SIM_WORDS4_DIR)/,$(RTL_FILES))"

.PHONY: sim-words4
