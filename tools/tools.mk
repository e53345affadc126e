# synthesis, place and route, simulation and equivalence tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 8
STAGE_TIMEOUT ?= 3600

TOP := gavle_l2
SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equiv
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SS_LIBS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)VT_SS_nldm_220122 SIMPLE_$(vt)VT_SS_nldm_211120 AO_$(vt)VT_SS_nldm_211120 OA_$(vt)VT_SS_nldm_211120,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# the tree builder spends skew on timing unless it is bounded
# and it may copy clock gates too where its proof allows (the flow's own copies per leaf group come first)
CTS_ARGS ?= -max_skew 30 -clone_clock_gates

# $(call pnr_run,SCRIPT,LOG,DATABASE): one stage of the layout flow; a failed stage leaves no database
pnr_run = mkdir -p $(dir $(2)) && FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) CTS_ARGS='$(CTS_ARGS)' \
  timeout $(STAGE_TIMEOUT) $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { rm -f $(3); tail -n 30 $(2); exit 1; }

# $(call pnr_run_in,FOLDER,SCRIPT,LOG,DATABASE): one stage run on the databases of another layout folder
pnr_run_in = mkdir -p $(dir $(3)) && FLOW_DIR=$(1) FLOW_NETLIST=$(FLOW_NETLIST) \
  timeout $(STAGE_TIMEOUT) $(PNR) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 \
  || { rm -f $(4); tail -n 30 $(3); exit 1; }

# $(call pnr_try,SCRIPT,LOG): one run that gives its exit status back to make, for checks that must fail
pnr_try = mkdir -p $(dir $(2)) && FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) \
  timeout $(STAGE_TIMEOUT) $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# synthesis
$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $@.new.$$$$; if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

$(SYNTH_DIR)/synth.stamp: $(SYNTH_DIR)/files.f FORCE
	$(call stamp,$@,$(SYNTH_DIR)/files.f $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.stamp
	timeout $(STAGE_TIMEOUT) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/files.f $(THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(SYNTH_DIR)/$(TOP).v

# equivalence
# The checker refuses linked paths and inputs in its own folder, so each job runs in the real folder with inputs
# one level down. Scan outputs are taken off both sides, as the RTL drives them with 0.
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SS_LIBS) $(MACRO_LIBS))))

# $(call equiv_run,FOLDER,TEMPLATE): fills in the job and runs it
equiv_run = sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' $(2) > $(1)/job.yaml \
  && cd $$(realpath $(1)) && timeout $(STAGE_TIMEOUT) $(EQUIV) --config job.yaml > equiv.log 2>&1 \
  && tail -n 1 equiv.log || { tail -n 12 equiv.log; exit 1; }

# the RTL against the synthesized netlist, guided by the stages of synthesis
equiv-rtl: $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)/rtl
	mkdir -p $(EQUIV_DIR)/rtl/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/rtl/in/findings.txt -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/rtl/ref.log 2>&1
	python3 scripts/strip_port.py scan_out $(SYNTH_DIR)/$(TOP).v > $(EQUIV_DIR)/rtl/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/rtl/in/stages
	$(call equiv_run,$(EQUIV_DIR)/rtl,tools/equiv_rtl.job)

# the synthesized netlist against a netlist of the layout, register by register
EQUIV_NETLIST ?= $(FLOW_DIR)/detail.v

equiv-layout: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/in
	python3 scripts/strip_port.py scan_out $(SYNTH_DIR)/$(TOP).v > $(EQUIV_DIR)/layout/in/golden.v
	python3 scripts/strip_port.py scan_out $(EQUIV_NETLIST) > $(EQUIV_DIR)/layout/in/net.v
	$(call equiv_run,$(EQUIV_DIR)/layout,tools/equiv_layout.job)

# the synthesized netlist against the routed one, register by register, with each library clock gate read as the
# enable of its flip-flops, since the layout copies clock gates per group of registers before the tree
EQUIV_ROUTED_JOB := tools/equiv_routed.job

equiv-routed: $(FLOW_DIR)/final.v $(SYNTH_DIR)/$(TOP).v $(EQUIV_ROUTED_JOB)
	rm -rf $(EQUIV_DIR)/routed
	mkdir -p $(EQUIV_DIR)/routed/in
	python3 scripts/strip_port.py scan_out $(SYNTH_DIR)/$(TOP).v > $(EQUIV_DIR)/routed/in/golden.v
	python3 scripts/strip_port.py scan_out $(FLOW_DIR)/final.v > $(EQUIV_DIR)/routed/in/net.v
	$(call equiv_run,$(EQUIV_DIR)/routed,$(EQUIV_ROUTED_JOB))

equiv: equiv-rtl equiv-layout

# simulation of one bench run: make sim TEST=basic
SIM_DIR ?= build/sim
TB_FILES ?= $(sort $(wildcard tb/models/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard tb/models/*.sv))) \
  $(sort $(wildcard tb/*.sv))
TEST ?= basic

sim:
	mkdir -p $(SIM_DIR)
	timeout $(STAGE_TIMEOUT) $(SIM) sim $(RTL_FILES) $(TB_FILES) -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  --top $(TOP)_tb +test=$(TEST) +period_ns=1.0 > $(SIM_DIR)/$(TEST).log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/$(TEST).log; exit 1; }
	grep "BENCH" $(SIM_DIR)/$(TEST).log | tail -n 1
	grep "BENCH" $(SIM_DIR)/$(TEST).log | tail -n 1 | grep -q "^BENCH PASS$$"

.PHONY: synth equiv equiv-rtl equiv-layout equiv-routed sim

# repair of the routed layout on extracted wires, sourced by the route stage
export ROUTE_REPAIR_HOOK := tools/route_repair.tcl

# the functional ECO's synthesis and references, kept apart so that the base's stamps do not change with them
include tools/eco.mk
