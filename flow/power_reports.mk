# Power and IR drop by mode

POWER_REPORTS ?= $(BUILD)/power_reports
POWER_FULL ?= $(BUILD)/signoff/owr
POWER_PARTIAL ?= $(BUILD)/signoff-power/partial
POWER_IDLE ?= $(BUILD)/signoff-power/idle
POWER_BIST := $(POWER_REPORTS)/bist
SHIFT_DIR := $(POWER_REPORTS)/shift
POWER_LIMITS := signoff/owr.limits.toml
POWER_THREADS ?= 4

# The testbench's BIST run, as the sign-off command names it
BIST_RUN := test=bist,sram_stuck=u_tmpl.g_bank_3_.u_bank.u_macro

.PHONY: power-bist power-shift power-report ir-report power-doc

# The layout's files are read, never made: a prerequisite on them would let make redo the layout.
layout_present = test -f $(LAYOUT)/final.def -a -f $(LAYOUT)/final.v -a -f $(LAYOUT)/final.spef || \
  { echo "power: no routed database at $(LAYOUT)"; exit 1; }

# Sign-off power and IR checks on the BIST run
# The BIST run prints no power window, and a window is fixed in the configuration, so the run takes a copy of it
# with the window of the first BIST pass (BIST busy from about 16.1 to 23.8 us of the run on route3).
BIST_FROM_NS ?= 16300.0
BIST_TO_NS ?= 23600.0
power-bist:
	@$(layout_present)
	@mkdir -p $(POWER_REPORTS)
	sed -e 's/^from_ns = .*/from_ns = $(BIST_FROM_NS)/' -e 's/^to_ns = .*/to_ns = $(BIST_TO_NS)/' signoff/owr.toml \
	  > $(POWER_REPORTS)/owr_bist.toml
	@grep -q "^from_ns = $(BIST_FROM_NS)" $(POWER_REPORTS)/owr_bist.toml || { echo "power: no window set in the BIST configuration"; exit 1; }
	@echo "power: sign-off power and IR on $(BIST_RUN) from $(BIST_FROM_NS) to $(BIST_TO_NS) ns"
	signoff run -j $(POWER_THREADS) $(POWER_REPORTS)/owr_bist.toml --only power,ir -D layout=$(LAYOUT)/final \
	  -D power_run=$(BIST_RUN) --out $(POWER_BIST) > $(POWER_REPORTS)-bist.log 2>&1 || { tail -n 5 $(POWER_REPORTS)-bist.log; exit 1; }
	@grep -E "power|ir " $(POWER_REPORTS)-bist.log

# Scan shift of the final netlist with a dump of its last cycles, then its power in OpenSTA
power-shift:
	@$(layout_present)
	@mkdir -p $(SHIFT_DIR)
	@rm -f $(SHIFT_DIR)/scan_chains.svh $(SHIFT_DIR)/shift.vcd $(SHIFT_DIR)/power/instances.tsv
	$(call cell_models,$(SHIFT_DIR))
	-@python3 scripts/scan_chains.py --include $(SHIFT_DIR)/scan_chains.svh $(LAYOUT)/final.v > $(SHIFT_DIR)/scan_chains.log
	@test -f $(SHIFT_DIR)/scan_chains.svh || { cat $(SHIFT_DIR)/scan_chains.log; echo "power: a chain is broken, so nothing is shifted"; exit 1; }
	@echo "power: shifting every chain of $(LAYOUT)/final.v with a dump"
	@$(call simulate,owr_power_shift_tb,+incdir+$(SHIFT_DIR) +power_vcd=$(SHIFT_DIR)/shift.vcd \
	  $(call netlist_options,$(SHIFT_DIR)) $(SRAM_MODELS) $(LAYOUT)/final.v tests/scan/owr_scan_tb.sv flow/power_shift_tb.sv,$(SHIFT_DIR)/shift.log)
	@test -s $(SHIFT_DIR)/shift.vcd || { echo "power: the shift wrote no dump"; exit 1; }
	@echo "power: shift power at SS from the dump"
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_LAYOUT=$(LAYOUT)/final POWER_OUT=$(SHIFT_DIR) POWER_VCD=$(SHIFT_DIR)/shift.vcd \
	  POWER_SCOPE=owr_power_shift_tb/bench/dut openroad -no_splash -no_init -threads $(POWER_THREADS) -exit \
	  flow/power_shift.tcl > $(SHIFT_DIR)/power.log 2>&1 || { tail -n 5 $(SHIFT_DIR)/power.log; exit 1; }
	@grep -E "^power:|^Total" $(SHIFT_DIR)/power.log
	@test -s $(SHIFT_DIR)/power/instances.tsv || { echo "power: no instance table from the shift"; exit 1; }

# Breakdowns by class and unit, and the clock gates of the partial and full runs
power-report:
	@mkdir -p $(POWER_REPORTS)
	@for mode in full partial idle bist; do \
	  case $$mode in full) folder=$(POWER_FULL);; partial) folder=$(POWER_PARTIAL);; \
	    idle) folder=$(POWER_IDLE);; bist) folder=$(POWER_BIST);; esac; \
	  python3 scripts/power_breakdown.py $$folder --limits $(POWER_LIMITS) --label $$mode \
	    --json $(POWER_REPORTS)/$$mode.json > $(POWER_REPORTS)/$$mode.txt || { cat $(POWER_REPORTS)/$$mode.txt; exit 1; }; \
	  head -n 9 $(POWER_REPORTS)/$$mode.txt; \
	done
	python3 scripts/power_breakdown.py $(SHIFT_DIR) --without-report --netlist $(LAYOUT)/final.v --limits $(POWER_LIMITS) \
	  --label shift --json $(POWER_REPORTS)/shift.json > $(POWER_REPORTS)/shift.txt || { cat $(POWER_REPORTS)/shift.txt; exit 1; }
	@head -n 8 $(POWER_REPORTS)/shift.txt
	python3 scripts/power_gates.py partial=$(POWER_PARTIAL) full=$(POWER_FULL) idle=$(POWER_IDLE) \
	  --json $(POWER_REPORTS)/gates.json > $(POWER_REPORTS)/gates.txt || { cat $(POWER_REPORTS)/gates.txt; exit 1; }
	@head -n 12 $(POWER_REPORTS)/gates.txt

# Static IR drop of every mode: sign-off figures for func and bist, own solver runs for shift and, to compare, full load
ir-report:
	@$(layout_present)
	python3 scripts/ir_report.py --signoff $(POWER_FULL) --label func --out $(POWER_REPORTS)/ir/func
	python3 scripts/ir_report.py --signoff $(POWER_BIST) --label bist --out $(POWER_REPORTS)/ir/bist
	python3 scripts/ir_report.py --power-table $(SHIFT_DIR)/power/instances.tsv --layout-def $(LAYOUT)/final.def \
	  --limits $(POWER_LIMITS) \
	  --threads $(POWER_THREADS) --label shift --out $(POWER_REPORTS)/ir/shift
	python3 scripts/ir_report.py --power-table $(POWER_FULL)/power/instances.tsv --layout-def $(LAYOUT)/final.def \
	  --limits $(POWER_LIMITS) \
	  --threads $(POWER_THREADS) --label "func, own run" --out $(POWER_REPORTS)/ir/func_own

# The generated tables of the power document, each mode with the run that made it
POWER_RUN_NAME ?= $(LAYOUT)
FULL_RUN_NAME ?= $(POWER_RUN_NAME), sign-off power and ir checks on test=workload
PARTIAL_RUN_NAME ?= $(POWER_RUN_NAME), sign-off power check on test=partial
IDLE_RUN_NAME ?= $(POWER_RUN_NAME), sign-off power check on test=idle
BIST_RUN_NAME ?= $(POWER_RUN_NAME), own sign-off power and ir run on the first BIST pass of $(BIST_RUN)
SHIFT_RUN_NAME ?= $(POWER_RUN_NAME), own run: scan shift dump, power in OpenSTA, own IR solver run
power-doc:
	python3 scripts/power_tables.py --doc doc/power.rst \
	  --mode full=$(POWER_REPORTS)/full.json partial=$(POWER_REPORTS)/partial.json idle=$(POWER_REPORTS)/idle.json \
	    bist=$(POWER_REPORTS)/bist.json shift=$(POWER_REPORTS)/shift.json \
	  --ir func=$(POWER_REPORTS)/ir/func/ir.json bist=$(POWER_REPORTS)/ir/bist/ir.json \
	    shift=$(POWER_REPORTS)/ir/shift/ir.json "func, own run=$(POWER_REPORTS)/ir/func_own/ir.json" \
	  --runs "full=$(FULL_RUN_NAME)" "partial=$(PARTIAL_RUN_NAME)" "idle=$(IDLE_RUN_NAME)" \
	    "bist=$(BIST_RUN_NAME)" "shift=$(SHIFT_RUN_NAME)"
