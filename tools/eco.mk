# functional ECO: synthesis of each stage's changed RTL like the base, and the elaborated references
ECO_DIR ?= build/eco
# settings of the router's repair that the layout script of the ECO sources
export ECO_REPAIR_SETTINGS := tools/eco_repair.tcl
# the stage proofs read each library clock gate as the enable of its flip-flops, so that the clock-gate copies
# of the base's tree need no partner in the netlist of the changed RTL
ECO_EQUIV_JOB := $(EQUIV_ROUTED_JOB)
REF_LIBS = $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib))

$(SYNTH_DIR)/synth_choices.txt: $(SYNTH_DIR)/$(TOP).v ;

$(ECO_DIR)/base_ref.json: $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)
	$(SYNTH) ref --top $(TOP) $(REF_LIBS) --remove-port scan_out -o $(ECO_DIR)/base_ref.v --json $@ $(RTL_FILES) \
	  > $(ECO_DIR)/base_ref.log 2>&1 || { tail -n 20 $(ECO_DIR)/base_ref.log; exit 1; }

# $(call eco_tool_rules,STAGE_DIR): synthesis and the elaborated reference of one stage's patched RTL
define eco_tool_rules
# the patched RTL's content, so that a change of the bench alone redoes neither synthesis nor the reference
$(1)/rtl.stamp: $(1)/src/patched
	$$(call stamp,$$@,$$(patsubst rtl/%,$(1)/src/rtl/%,$(RTL_FILES)))

$(1)/synth/$(TOP).v: $(1)/rtl.stamp $(SYNTH_DIR)/synth_choices.txt tools/synth.tcl
	@mkdir -p $(1)/synth
	printf '%s\n' $$(patsubst rtl/%,$(1)/src/rtl/%,$(RTL_FILES)) > $(1)/synth/files.f
	timeout $(STAGE_TIMEOUT) $(SYNTH) tools/synth.tcl $(1)/synth $(1)/synth/files.f $(THREADS) \
	  $(SYNTH_DIR)/synth_choices.txt > $(1)/synth/synth.log 2>&1 || { tail -n 30 $(1)/synth/synth.log; exit 1; }

$(1)/synth/synth_registers.tsv: $(1)/synth/$(TOP).v ;

$(1)/new_ref.json: $(1)/rtl.stamp
	$(SYNTH) ref --top $(TOP) $(REF_LIBS) --remove-port scan_out -o $(1)/new_ref.v --json $$@ \
	  $$(patsubst rtl/%,$(1)/src/rtl/%,$(RTL_FILES)) > $(1)/new_ref.log 2>&1 || { tail -n 20 $(1)/new_ref.log; exit 1; }
endef
