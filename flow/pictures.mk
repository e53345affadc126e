# pictures of the routed base layout for the README and runs/, the closure figures of both revisions and the
# clock-gating share; included after flow/eco.mk

# placement by unit with macros and pins, the global-route congestion of the final placement, and the routing
PICTURE_HEIGHT ?= 600
ROUTED_HEIGHT ?= 800

runs/layout.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v scripts/layout_picture.py scripts/gate_netlist.py
	$(PYTHON_EXE) scripts/layout_picture.py placement --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	  --height $(PICTURE_HEIGHT) --out $@

runs/congestion.png: $(FLOW_DIR)/reports/closure/congestion.png
	cp $< $@

runs/congestion-eco.png: $(ECO_FLOW_DIR)/reports/closure/congestion.png
	cp $< $@

runs/routed.png: $(FLOW_DIR)/final.def scripts/layout_image.tcl
	mkdir -p $(FLOW_DIR)/logs
	DEF=$(FLOW_DIR)/final.def IMAGE=$@ IMAGE_COPY=$(FLOW_DIR)/routed_image.def IMAGE_HEIGHT=$(ROUTED_HEIGHT) \
	  QT_QPA_PLATFORM=offscreen timeout 900 openroad -exit -no_splash scripts/layout_image.tcl \
	  > $(FLOW_DIR)/logs/routed_image.log 2>&1 || { rm -f $@; tail -n 20 $(FLOW_DIR)/logs/routed_image.log; exit 1; }

pictures: runs/layout.png runs/congestion.png runs/routed.png

# closure figures of a routed layout: global route of its placement, threshold-voltage mix, SLVT on the worst paths
# $(call closure_rules,LAYOUT_FOLDER,NAME)
define closure_rules
$(1)/reports/closure/gcells.tsv: $(1)/final.odb $(1)/views/$(TOP).spef flow/closure_report.tcl $(FLOW_COMMON)
	$$(call pnr_run_in,$(1),flow/closure_report.tcl,$(1)/logs/closure_report.log,$$@)

$(1)/reports/closure/figures.rst: $(1)/reports/closure/gcells.tsv $(1)/final.v $(1)/final.def \
  scripts/closure_figures.py scripts/gate_netlist.py
	python3 scripts/closure_figures.py --reports $(1)/reports/closure --netlist $(1)/final.v --def $(1)/final.def \
	  --run "$(2) ($(1)/final.odb, make closure at $$$$(git rev-parse --short HEAD))" > $$@.new \
	  || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(1)/reports/closure/congestion.png: $(1)/reports/closure/gcells.tsv $(1)/final.def scripts/layout_picture.py \
  scripts/gate_netlist.py
	$(PYTHON_EXE) scripts/layout_picture.py congestion --def $(1)/final.def --gcells $$< \
	  --height $(PICTURE_HEIGHT) --out $$@

closure-$(2): $(1)/reports/closure/figures.rst $(1)/reports/closure/congestion.png
	@echo "figures in $(1)/reports/closure/figures.rst, map in $(1)/reports/closure/congestion.png"
.PHONY: closure-$(2)
endef
$(eval $(call closure_rules,$(FLOW_DIR),base))
$(eval $(call closure_rules,$(ECO_FLOW_DIR),eco))

closure: closure-base closure-eco runs/congestion.png runs/congestion-eco.png

# share of registers behind a clock gate in the routed netlists, and the same script on a netlist whose first
# clock gate has lost its output, which must fail
$(FLOW_DIR)/reports/clock_gating.rst: $(FLOW_DIR)/final.v scripts/clock_gating.py scripts/gate_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/clock_gating.py --netlist $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(ECO_FLOW_DIR)/reports/clock_gating.rst: $(ECO_FLOW_DIR)/final.v scripts/clock_gating.py scripts/gate_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/clock_gating.py --netlist $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

clock-gating: $(FLOW_DIR)/reports/clock_gating.rst $(ECO_FLOW_DIR)/reports/clock_gating.rst
	head -n 2 $^

clock-gating-bad: $(FLOW_DIR)/final.v
	mkdir -p build/clock-gating-bad
	sed '0,/\.GCLK([^)]*)/s//.GCLK()/' $< > build/clock-gating-bad/final.v
	! python3 scripts/clock_gating.py --netlist build/clock-gating-bad/final.v
	! python3 scripts/clock_gating.py --netlist build/clock-gating-bad/missing.v

.PHONY: pictures closure clock-gating clock-gating-bad
