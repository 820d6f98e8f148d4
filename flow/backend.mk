# Clock tree, routing, finishing and hand-off views

BACKEND_COMMON := flow/corners.tcl flow/backend.sdc tools/backend_tools.mk $(LAYOUT_COMMON)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
CORNERS := slow fast

include tools/backend_tools.mk

.PHONY: cts route final gds views skew scan eco
cts: $(LAYOUT)/6_cts.def
route: $(LAYOUT)/7_route.def
final: $(LAYOUT)/final.def
gds: $(LAYOUT)/final.gds
views: $(LAYOUT)/views/check.pass
skew: $(LAYOUT)/skew.pass
scan: $(LAYOUT)/scan.pass
eco: $(LAYOUT)/eco/final.def

# Clock tree, scan enables of the clock gates, and repair behind the tree
$(LAYOUT)/cts.sha: $(LAYOUT)/5_place.def flow/cts.tcl flow/clock_tree.tcl $(BACKEND_COMMON)
	$(stamp)

$(LAYOUT)/6_cts.def: $(LAYOUT)/cts.sha
	@echo "layout: clock tree"
	$(call backend_layout,cts,placement clocked,cts)
	@grep -E "^cts:|^  (free|gated|macros)|^worst slack|^tns" $(LAYOUT)/cts.log

# Global and detailed routing
$(LAYOUT)/route.sha: $(LAYOUT)/6_cts.def flow/route.tcl $(BACKEND_COMMON)
	$(stamp)

$(LAYOUT)/7_route.def: $(LAYOUT)/route.sha
	@echo "layout: routing"
	$(call backend_layout,route,routed route_violations antennas clocked,route)
	@grep -E "^worst slack|^tns|GRT-9010|GRT-9011" $(LAYOUT)/route.log

# Fill, final checks, netlist, abstract, parasitics and constraints
$(LAYOUT)/finish.sha: $(LAYOUT)/7_route.def flow/finish.tcl $(BACKEND_COMMON)
	$(stamp)

$(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.lef $(LAYOUT)/final.spef $(LAYOUT)/final.sdc &: $(LAYOUT)/finish.sha
	@echo "layout: finishing"
	$(call backend_layout,finish,placement power_grid routed antennas clocked,finish)
	@grep -E "^worst slack|^tns|^Design area" $(LAYOUT)/finish.log

# GDS merged with the kit's cell layouts, the SRAMs left as abstracts because the kit draws none
$(LAYOUT)/final.gds: $(LAYOUT)/final.def flow/merge_gds.py
	@echo "gds: $@"
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd layout_def=$(LAYOUT)/final.def \
	  -rd out=$@ -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='fakeram' > $(LAYOUT)/gds.log 2>&1 \
	  || { tail -5 $(LAYOUT)/gds.log; exit 1; }
	@grep "^merge_gds" $(LAYOUT)/gds.log

# Liberty views, one corner a session, so that each holds its own corner's delays
# The database and the corner's parasitics are added as prerequisites in flow/handoff.mk.
$(LAYOUT)/owr_%.lib: flow/views.tcl flow/corners.tcl
	@echo "views: $* corner"
	$(call backend_views,$*)

# Skew within clk and insertion delay at both corners
$(LAYOUT)/skew.pass: $(LAYOUT)/final.def $(LAYOUT)/final.spef scripts/clock_skew.tcl
	@rm -f $@
	@for corner in SS FF; do \
	  DEF=$(LAYOUT)/final.def SPEF=$(LAYOUT)/final.spef CORNER=$$corner \
	    openroad -no_splash -no_init -threads $(THREADS) -exit scripts/clock_skew.tcl > $(LAYOUT)/skew_$$corner.log 2>&1; \
	  status=$$?; grep "^clock_skew" $(LAYOUT)/skew_$$corner.log; \
	  grep -q "^clock_skew: PASS" $(LAYOUT)/skew_$$corner.log && test $$status -eq 0 || exit 1; \
	done
	@touch $@

# Scan chains and clock gate test enables of the final netlist
$(LAYOUT)/scan.pass: $(LAYOUT)/final.v scripts/scan_chains.py
	@rm -f $@
	python3 scripts/scan_chains.py $(LAYOUT)/final.v
	@touch $@

# Engineering change on the routed layout, with its edits in ECO_EDITS
ECO_EDITS ?=
$(LAYOUT)/eco/final.def: $(LAYOUT)/final.def flow/eco.tcl $(ECO_EDITS) $(BACKEND_COMMON)
	@mkdir -p $(LAYOUT)/eco
	@echo "layout: engineering change $(ECO_EDITS)"
	ECO_EDITS=$(ECO_EDITS) $(call backend_layout,eco,placement routed route_violations antennas clocked,eco/eco)
	@grep -E "^eco:|^worst slack|^tns" $(LAYOUT)/eco/eco.log
