# Output writer build

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VTS ?= RVT LVT
BUILD := build
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
EQUIV := $(BUILD)/equivalence

RTL := rtl/owr_pkg.sv $(filter-out rtl/owr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/owr_flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LAYOUT_COMMON := flow/settings.tcl flow/platform.tcl tools/stage.tcl tools/tools.mk $(SDC_FILES)
EQUIV_LIBS := $(foreach vt,$(VTS),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export PLATFORM_DIR VTS
export NETLIST := $(SYNTH)/owr.v
export SDC := $(FLOW_SDC)
export LAYOUT_DIR := $(LAYOUT)

space := $(subst ,, )
comma := ,

include tools/tools.mk
include tools/sim.mk

.PHONY: synth floorplan place pictures check equivalence early bench ci
synth: $(SYNTH)/owr.v
floorplan: $(LAYOUT)/3_power.def
place: $(LAYOUT)/5_place.def
pictures: $(LAYOUT)/5_place.png
check: $(LAYOUT)/check.pass
equivalence: $(EQUIV)/pass

# Rewrite a stamp of the inputs' content only when that content changes, so that a stage redoes only then
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYNTH)/inputs.sha: $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	$(stamp)

$(SYNTH)/owr.v: $(SYNTH)/inputs.sha
	@echo "synth: $(words $(RTL)) sources into $@"
	@rm -rf $(SYNTH)/stages $(SYNTH)/hints
	$(call synthesize,$(SYNTH),$(FLOW_SDC),$(RTL))
	@grep FLOW-040 $(SYNTH)/synth.log

# Floorplan, scan swap, taps and grid
$(LAYOUT)/floorplan.sha: $(SYNTH)/owr.v flow/floorplan.tcl $(LAYOUT_COMMON)
	$(stamp)

$(LAYOUT)/1_floorplan.def: $(LAYOUT)/floorplan.sha
	@echo "layout: floorplan"
	$(call layout,floorplan,)

$(LAYOUT)/scan.sha: $(LAYOUT)/1_floorplan.def flow/scan.tcl flow/clock_source.tcl $(LAYOUT_COMMON)
	$(stamp)

$(LAYOUT)/2_scan.def: $(LAYOUT)/scan.sha
	@echo "layout: scan flop swap"
	$(call layout,scan,)

$(LAYOUT)/power.sha: $(LAYOUT)/2_scan.def flow/power.tcl $(LAYOUT_COMMON)
	$(stamp)

$(LAYOUT)/3_power.def: $(LAYOUT)/power.sha
	@echo "layout: taps and power grid"
	$(call layout,power,)

# Placement
$(LAYOUT)/global.sha: $(LAYOUT)/3_power.def flow/global_place.tcl flow/stitch.tcl flow/clock_source.tcl $(LAYOUT_COMMON)
	$(stamp)

$(LAYOUT)/4_global.def: $(LAYOUT)/global.sha
	@echo "layout: global placement and scan stitching"
	$(call layout,global_place,timed clocked)

$(LAYOUT)/spares.sha: $(LAYOUT)/4_global.def flow/spares.tcl $(LAYOUT_COMMON)
	$(stamp)

$(LAYOUT)/4_spares.def: $(LAYOUT)/spares.sha
	@echo "layout: spare cell clusters"
	$(call layout,spares,timed clocked)
	@grep "^spares:" $(LAYOUT)/spares.log

$(LAYOUT)/detail.sha: $(LAYOUT)/4_spares.def flow/detail_place.tcl $(LAYOUT_COMMON)
	$(stamp)

$(LAYOUT)/5_place.def $(LAYOUT)/5_place.v &: $(LAYOUT)/detail.sha
	@echo "layout: detailed placement"
	$(call layout,detail_place,placement power_grid timed clocked)
	@grep -E "^worst slack|^tns|^Design area" $(LAYOUT)/detail_place.log

$(LAYOUT)/picture.sha: $(LAYOUT)/5_place.def flow/picture.tcl
	$(stamp)

$(LAYOUT)/5_place.png: $(LAYOUT)/picture.sha
	@echo "pictures: $@"
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1

# Floorplan and scan targets
$(LAYOUT)/check.sha: $(LAYOUT)/5_place.def scripts/check_floorplan.tcl flow/settings.tcl flow/clock_source.tcl
	$(stamp)

$(LAYOUT)/check.pass: $(LAYOUT)/check.sha
	@rm -f $@
	openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
	@touch $@

# Equivalence of the placed netlist with the RTL
# The checker wants a real folder with its inputs one level down, and no scan outputs, which the RTL ties low.
$(BUILD)/equivalence.sha: $(LAYOUT)/5_place.v $(RTL) tools/equivalence.yaml tools/tools.mk
	$(stamp)

$(EQUIV)/pass: $(BUILD)/equivalence.sha
	@rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	@echo "equivalence: placed netlist against the RTL"
	$(call reference,$(EQUIV)/in/ref.v,$(RTL))
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	  $(LAYOUT)/5_place.v > $(EQUIV)/in/place.v
	cp -r $(SYNTH)/hints $(EQUIV)/in/hints
	{ cat tools/equivalence.yaml; echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; } > $(EQUIV)/in/job.yaml
	$(call equivalence,$(realpath $(BUILD))/equivalence)
	@touch $@

# Sign-off's early checks of the placed layout, and its bench
early: $(LAYOUT)/5_place.def
	signoff run -j $(THREADS) signoff/owr.toml --early $(LAYOUT)/5_place.def

bench:
	signoff run -j $(THREADS) signoff/owr.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci

# Scan chains of a netlist, and a shift through each of them
DFT := $(BUILD)/dft
SIM_NETLIST ?= $(LAYOUT)/final.v
XPROP_RTL ?= $(RTL)
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))

.PHONY: scan-chains scan-shift xprop-rtl xprop-netlist own-checks check-cases

scan-chains:
	python3 scripts/scan_chains.py $(SIM_NETLIST)

$(DFT)/cells_L.v: tools/sim.mk
	@mkdir -p $(DFT)
	$(call cell_models,$(DFT))

# The include is rewritten on every run, so that the shift follows the netlist's chains
scan-shift: $(DFT)/cells_L.v
	@rm -f $(DFT)/scan_chains.svh
	-@python3 scripts/scan_chains.py --include $(DFT)/scan_chains.svh $(SIM_NETLIST) > $(DFT)/scan_chains.log
	@test -f $(DFT)/scan_chains.svh || { cat $(DFT)/scan_chains.log; echo "scan: a chain is broken, so nothing is shifted"; exit 1; }
	@echo "scan: shifting every chain of $(SIM_NETLIST)"
	@$(call simulate,owr_scan_tb,+incdir+$(DFT) $(call netlist_options,$(DFT)) $(SRAM_MODELS) $(SIM_NETLIST) tests/scan/owr_scan_tb.sv,$(DFT)/scan_shift.log)

# Known control outputs after reset, on the RTL and on a netlist, once with TCK running and once with it stopped
xprop-rtl:
	@mkdir -p $(DFT)
	@echo "xprop: RTL"
	@$(call simulate,owr_xprop_tb,$(cell_options) $(SRAM_MODELS) $(XPROP_RTL) tests/xprop/owr_xprop_tb.sv,$(DFT)/xprop_rtl.log)
	@echo "xprop: RTL, TCK stopped"
	@$(call simulate,owr_xprop_tb,+tck_stopped $(cell_options) $(SRAM_MODELS) $(XPROP_RTL) tests/xprop/owr_xprop_tb.sv,$(DFT)/xprop_rtl_tck_stopped.log)

xprop-netlist: $(DFT)/cells_L.v
	@echo "xprop: $(SIM_NETLIST)"
	@$(call simulate,owr_xprop_tb,$(call netlist_options,$(DFT)) $(SRAM_MODELS) $(SIM_NETLIST) tests/xprop/owr_xprop_tb.sv,$(DFT)/xprop_netlist.log)
	@echo "xprop: $(SIM_NETLIST), TCK stopped"
	@$(call simulate,owr_xprop_tb,+tck_stopped $(call netlist_options,$(DFT)) $(SRAM_MODELS) $(SIM_NETLIST) tests/xprop/owr_xprop_tb.sv,$(DFT)/xprop_netlist_tck_stopped.log)

# Targets that the sign-off command does not measure, on the final layout and its power reports
CHECK_DEF ?= $(LAYOUT)/final.def
POWER_DIR := $(BUILD)/power
SIGNOFF_POWER := $(BUILD)/signoff-power
.PHONY: power sram-idle

own-checks:
	python3 scripts/check_gating.py $(SIM_NETLIST)
	python3 scripts/check_vt.py $(CHECK_DEF)
	python3 scripts/check_spares.py $(CHECK_DEF) --capacitance doc/decap_capacitance.csv

# The spare map of the routed layout and its picture, committed for the next metal-only revision
# The picture needs a Python with the klayout module.
PYTHON_EXE ?= python3
.PHONY: spare-map decap-capacitance cell-kinds
spare-map: $(LAYOUT)/final.def
	python3 scripts/check_spares.py $(LAYOUT)/final.def --map doc/spare_map.csv
	$(PYTHON_EXE) scripts/spare_picture.py $(LAYOUT)/final.def doc/spare_map.csv doc/spares.png \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Cells by kind (functional, spare, decap, tap, end cap, filler, macro) and utilization with and without spares
# and decap, as run record 010 gives them
cell-kinds: $(CHECK_DEF)
	python3 scripts/cell_kinds.py $(CHECK_DEF)

# The decap cells' capacitance and leakage at the three corners, from circuit simulation of the kit's netlists
decap-capacitance:
	@mkdir -p $(BUILD)/decap
	python3 scripts/decap_capacitance.py --work $(BUILD)/decap --out doc/decap_capacitance.csv

# Sign-off's power check on the idle and partial runs side by side, each over the window its bench run prints
.PHONY: power-runs
power-runs: $(LAYOUT)/final.def
	@mkdir -p $(SIGNOFF_POWER)
	@for run in idle partial; do \
	  signoff run -j $(THREADS) signoff/owr.toml --only power -D layout=$(LAYOUT)/final -D power_run=test=$$run \
	    --out $(SIGNOFF_POWER)/$$run > $(SIGNOFF_POWER)-$$run.log 2>&1 & \
	done; wait
	@grep -hE "power|^figures" $(SIGNOFF_POWER)-idle.log $(SIGNOFF_POWER)-partial.log

# Idle and partial standard-cell power against the whole sign-off run's full-load figure
FULL_POWER ?= $(BUILD)/signoff/owr/report.json
power: power-runs
	python3 scripts/check_power_ratio.py $(SIGNOFF_POWER)/idle/report.json $(SIGNOFF_POWER)/partial/report.json $(FULL_POWER)

# The idle run on the netlist with every SRAM's ports dumped, and no enable or clock moving in its window
sram-idle: $(DFT)/cells_L.v
	@mkdir -p $(POWER_DIR)
	python3 scripts/sram_dump.py $(SIM_NETLIST) $(POWER_DIR)/idle.vcd --macros 11 > $(POWER_DIR)/owr_sram_dump.sv
	@echo "sram-idle: idle run on $(SIM_NETLIST)"
	@$(call simulate_bench,idle,$(SIM_NETLIST),$(POWER_DIR)/owr_sram_dump.sv,$(POWER_DIR)/idle.log)
	python3 scripts/check_sram_idle.py $(POWER_DIR)/idle.vcd \
	  $$(awk '/^FIGURE power_start_ns/{print $$3}' $(POWER_DIR)/idle.log) \
	  $$(awk '/^FIGURE power_end_ns/{print $$3}' $(POWER_DIR)/idle.log) --macros 11

# Show that each own check fails on its bad input
check-cases:
	! python3 scripts/check_gating.py tests/cases/gating_ungated.v
	! python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.def
	! python3 scripts/check_power_ratio.py $(foreach run,idle partial full,tests/cases/power_idle_high/$(run).json)
	! python3 scripts/check_sram_idle.py tests/cases/sram_idle_access.vcd 100 300
	! python3 scripts/check_latency.py tests/cases/latency_slow.log
	! python3 scripts/scan_chains.py tests/cases/scan_chain_cut.v
	! python3 scripts/scan_chains.py tests/cases/scan_chain_long.v
	! python3 scripts/report_tables.py --run case --out $(BUILD)/report_case.rst tests/cases/report_summary_unparsed.json
	! python3 scripts/handoff_bist.py tests/cases/bist_wrong_fail_bit.log u_offset.u_store.u_macro
	! python3 scripts/handoff_views.py --outline 20 10 --lef tests/cases/views_mixed_corners/owr.lef \
	  --netlist tests/cases/views_mixed_corners/owr.v --lib slow=tests/cases/views_mixed_corners/owr_slow.lib \
	  --lib fast=tests/cases/views_mixed_corners/owr_fast.lib
	! python3 scripts/power_breakdown.py tests/cases/power_breakdown_short_row
	! python3 scripts/cell_kinds.py tests/cases/cell_kinds_unknown.def
	! python3 scripts/power_tables.py --mode full=tests/cases/power_ir_high/full.json \
	  partial=tests/cases/power_ir_high/partial.json idle=tests/cases/power_ir_high/idle.json \
	  --ir func=tests/cases/power_ir_high/func_ir.json --runs full=case
	$(MAKE) --no-print-directory monitor-cases
	@echo "check-cases: every own check failed on its bad input"

# Clock tree, routing, finishing and hand-off views
include flow/backend.mk

# Bench monitors, hand-off reports and views
-include tests/monitor.mk
-include flow/reports.mk
-include flow/power_reports.mk
-include flow/handoff.mk

$(LAYOUT)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	@echo "pictures: $@"
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/picture.tcl > $(LAYOUT)/picture_final.log 2>&1

# The whole layout, the sign-off command on it, and the project's own checks of the final netlist
# The idle and partial power runs and the own checks run beside the whole sign-off run, each with its log in
# build/own. The power ratio is judged last, since it takes its full-load figure from the whole run. A check that
# fails is reported and the rest still run, so that every result is seen.
.PHONY: signoff
OWN_CHECKS := skew scan scan-shift xprop-netlist own-checks sram-idle gate-counters bist-gate bist-tap
OWN_LOGS := $(BUILD)/own
# Twelve jobs took the whole run on route3 through in 84 minutes, where four took 163.
SIGNOFF_JOBS ?= 12
signoff: $(SYNTH)/owr.v $(LAYOUT)/final.gds views $(LAYOUT)/final.png $(DFT)/cells_L.v
	@rm -rf $(OWN_LOGS) && mkdir -p $(OWN_LOGS)
	@echo "signoff: power runs and own checks beside the whole run, logs in $(OWN_LOGS)"
	@( $(MAKE) --no-print-directory THREADS=2 power-runs > $(OWN_LOGS)/power-runs.log 2>&1; \
	   echo $$? > $(OWN_LOGS)/power-runs.status ) & \
	( for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory THREADS=2 $$check > $(OWN_LOGS)/$$check.log 2>&1; \
	    echo $$? > $(OWN_LOGS)/$$check.status; \
	  done ) & \
	signoff run -j $(SIGNOFF_JOBS) signoff/owr.toml -D layout=$(LAYOUT)/final --record --out $(BUILD)/signoff/owr 2>&1 | tee $(OWN_LOGS)/signoff.log; \
	wait
	@python3 scripts/check_power_ratio.py $(SIGNOFF_POWER)/idle/report.json $(SIGNOFF_POWER)/partial/report.json \
	  $(FULL_POWER) > $(OWN_LOGS)/power.log 2>&1; echo $$? > $(OWN_LOGS)/power.status
	@failed=""; for check in power-runs $(OWN_CHECKS) power; do \
	  tail -n 3 $(OWN_LOGS)/$$check.log | sed "s|^|$$check: |"; \
	  test "$$(cat $(OWN_LOGS)/$$check.status)" = 0 || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	verdict=$$(grep "^SIGNOFF " $(OWN_LOGS)/signoff.log | tail -n 1); echo "sign-off verdict: $$verdict"; \
	test -z "$$failed" && case "$$verdict" in "SIGNOFF PASS"*) true ;; *) false ;; esac

# The release run: the whole run again with the release bars, against the record that make signoff wrote and that
# is committed. It writes no record, since the command takes --release and --record only in runs of their own.
.PHONY: release
release: $(SYNTH)/owr.v $(LAYOUT)/final.gds views $(LAYOUT)/final.png
	signoff run -j $(SIGNOFF_JOBS) signoff/owr.toml -D layout=$(LAYOUT)/final --release --out $(BUILD)/signoff/release \
	  2>&1 | tee $(BUILD)/signoff-release.log
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff-release.log

# Everything that CI runs, with a count at the end
CI_STEPS := bench place equivalence early check pictures check-cases xprop-rtl latency
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
