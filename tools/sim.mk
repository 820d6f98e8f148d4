# Simulator commands

SIM_THREADS ?= 2
SIM_SEED ?= 1
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v

# Write LVT and SLVT cell models into the folder $(1), renamed from the RVT models, the only ones the kit has
# The threshold changes only timing, so the RVT function serves every flavour.
cell_models = for vt in L SL; do \
  sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1'$$vt'/' $(CELL_MODELS) > $(1)/cells_$$vt.v || exit 1; \
  done

# Kit cells without their specify blocks, for the RTL's clock gates and for netlists
# A netlist also needs the LVT and SLVT copies in the folder $(1).
cell_options = -nospecify $(CELL_MODELS)
netlist_options = $(cell_options) $(1)/cells_L.v $(1)/cells_SL.v

# Simulate the top $(1) from the files and options $(2) in four states from X, with the log $(3)
# A run passes only when the simulator exits 0 and the bench printed its PASS line.
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  --top $(1) $(2) > $(3) 2>&1; status=$$?; \
  grep -E "^(owr_|ERROR)" $(3); \
  if [ $$status -ne 0 ] || ! grep -q "^$(1): PASS" $(3); then \
    tail -n 5 $(3); echo "$(1): simulation failed, log in $(3)"; exit 1; \
  fi

# First stripe write after a wake, on the RTL with the project's macro models, judged by its script
LATENCY_DIR := build/latency
LATENCY_SOURCES = $(RTL) tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tests/latency/owr_latency_tb.sv

.PHONY: latency
latency:
	@mkdir -p $(LATENCY_DIR)
	@$(call simulate,owr_latency_tb,$(cell_options) $(LATENCY_SOURCES),$(LATENCY_DIR)/latency.log)
	python3 scripts/check_latency.py $(LATENCY_DIR)/latency.log

# Run the bench's test $(1) on the netlist $(2) with the second top $(3) beside it, log in $(4)
# A run passes only when the simulator exits 0 and the bench printed BENCH PASS.
BENCH_SOURCES = rtl/owr_pkg.sv tb/owr_model.sv tb/owr_tb.sv
simulate_bench = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  --top owr_tb --top $(basename $(notdir $(3))) +test=$(1) $(call netlist_options,$(DFT)) $(SRAM_MODELS) $(2) \
  $(3) $(BENCH_SOURCES) > $(4) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(4); then \
    tail -n 5 $(4); echo "owr_tb: $(1) failed on $(2), log in $(4)"; exit 1; \
  fi

# BIST and TAP on a netlist

# Run the bench's test $(1) with the plusargs $(2) on the netlist $(3), log in $(4)
# A run passes only when the simulator exits 0 and the bench printed BENCH PASS.
simulate_netlist_test = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  --top owr_tb +test=$(1) $(2) $(call netlist_options,$(DFT)) $(SRAM_MODELS) $(3) $(BENCH_SOURCES) > $(4) 2>&1; status=$$?; \
  grep -E "stuck at|BIST register|^BENCH" $(4); \
  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(4); then \
    tail -n 5 $(4); echo "owr_tb: $(1) failed on $(3), log in $(4)"; exit 1; \
  fi

# Bench monitors on the RTL

# Run the bench with the plusargs $(1) on the RTL files $(2), with the monitor $(3) as a second top, log in $(4)
# A run passes only when the simulator exits 0, the bench printed BENCH PASS and the monitor its own PASS line.
simulate_monitor = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  --top owr_tb --top $(basename $(notdir $(3))) $(1) $(cell_options) $(SRAM_MODELS) $(2) \
  tb/owr_model.sv tb/owr_tb.sv $(3) > $(4) 2>&1; status=$$?; \
  grep -E "^(GATE|BENCH|$(basename $(notdir $(3))):)" $(4); \
  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(4) || ! grep -q "^$(basename $(notdir $(3))): PASS" $(4); then \
    tail -n 5 $(4); echo "$(basename $(notdir $(3))): $(1) failed, log in $(4)"; exit 1; \
  fi
