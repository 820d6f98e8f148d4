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

# A metal-only release keeps the base layers of an earlier one, named by BASE_COMMIT. With it empty, the layout is
# finished from this commit's own routing, as a base-layer release is.
BASE_COMMIT ?= 4956fad
BASE_DEF_SHA256 := 696a67c652af69e86c75a4b9817c87eaa700ef5869a70cebe6cd32533782d762
BASE_DIR := $(BUILD)/base
BASE_LAYOUT := $(BASE_DIR)/src/build/layout
PATCH := flow/patch_1_3.tcl
SPARE_MAP := doc/spare_map.csv
HELD_LAYERS := M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
.PHONY: base FORCE

ifeq ($(BASE_COMMIT),)
# Fill, final checks, netlist, abstract, parasitics and constraints
$(LAYOUT)/finish.sha: $(LAYOUT)/7_route.def flow/finish.tcl $(BACKEND_COMMON)
	$(stamp)

$(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.lef $(LAYOUT)/final.spef $(LAYOUT)/final.sdc &: $(LAYOUT)/finish.sha
	@echo "layout: finishing"
	$(call backend_layout,finish,placement power_grid routed antennas clocked,finish)
	@grep -E "^worst slack|^tns|^Design area" $(LAYOUT)/finish.log
else
# Rebuild the base release's routed layout from its commit, in a tree of its own, and hold it to the recorded DEF
# The commit must be in the clone's history. Its flow runs at eight threads, at which its DEF was recorded.
base: $(BASE_LAYOUT)/final.def

# The sign-off run's own checks start make side by side, so each writes a stamp file of its own.
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(BASE_DIR)
	@new=$@.$$$$; echo "$(BASE_COMMIT) $(BASE_DEF_SHA256)" > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(BASE_LAYOUT)/final.def: $(BASE_DIR)/commit
	@echo "base: routed layout of $(BASE_COMMIT), rebuilt in $(BASE_DIR)/src (log $(BASE_DIR)/build.log)"
	@rm -rf $(BASE_DIR)/src && mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_DIR)/src final THREADS=8 > $(BASE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BASE_DIR)/build.log; rm -f $@; exit 1; }
	@echo "$(BASE_DEF_SHA256)  $@" | sha256sum --check --quiet \
	  || { echo "base: $@ is not the recorded DEF of $(BASE_COMMIT)"; rm -f $@; exit 1; }
	@echo "base: $@ equals the recorded DEF ($(BASE_DEF_SHA256))"

# Patch the base layers in metal and vias alone, then compare the result with them
$(LAYOUT)/patch.sha: $(BASE_LAYOUT)/final.def flow/metal_patch.tcl flow/eco_edits.tcl $(PATCH) $(SPARE_MAP) \
  scripts/def_diff.py $(BACKEND_COMMON)
	$(stamp)

$(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.lef $(LAYOUT)/final.spef $(LAYOUT)/final.sdc &: $(LAYOUT)/patch.sha
	@echo "layout: metal patch $(PATCH) on the base layers of $(BASE_COMMIT)"
	BASE_LAYOUT=$(BASE_LAYOUT) PATCH=$(PATCH) SPARE_MAP=$(SPARE_MAP) \
	  $(call backend_layout,metal_patch,placement power_grid routed antennas clocked,patch)
	@grep -E "^patch:|^eco:|^worst slack|^tns" $(LAYOUT)/patch.log
	@python3 scripts/def_diff.py $(BASE_LAYOUT)/final.def $(LAYOUT)/final.def --held $(HELD_LAYERS) \
	  > $(LAYOUT)/patch_diff.log; status=$$?; cat $(LAYOUT)/patch_diff.log; \
	  test $$status -eq 0 || { rm -f $(LAYOUT)/final.def; exit 1; }

# Show the patch stage failing on bad edits: a spare outside the map, a net that does not exist, and the patch
# again on the patched layout, whose spares are then in use. Each run stops at its edits, before any output.
PATCH_CASES := $(BUILD)/patch_cases
.PHONY: patch-cases
patch-cases: $(LAYOUT)/final.def
	@rm -rf $(PATCH_CASES) && mkdir -p $(PATCH_CASES)
	@cp $(LAYOUT)/final.odb $(PATCH_CASES)/final.odb
	@for case in tests/cases/patch_unknown_spare.tcl tests/cases/patch_missing_net.tcl $(PATCH); do \
	  name=$$(basename $$case .tcl); base=$(BASE_LAYOUT); \
	  if test $$case = $(PATCH); then name=patch_used_spare; base=$(PATCH_CASES); fi; \
	  if BASE_LAYOUT=$$base PATCH=$$case SPARE_MAP=$(SPARE_MAP) LAYOUT_DIR=$(PATCH_CASES) \
	    $(call backend_layout,metal_patch,,../$(notdir $(PATCH_CASES))/$$name); then \
	    echo "patch-cases: $$name passed, but must fail"; exit 1; fi; \
	  grep -h "eco: " $(PATCH_CASES)/$$name.log | tail -n 1 | sed "s/^/patch-cases: $$name: /"; \
	  grep -q "eco: .*\(not in the spare map\|no net\|already in use\)" $(PATCH_CASES)/$$name.log || exit 1; \
	done
	@echo "patch-cases: every bad patch stopped the stage"
endif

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
