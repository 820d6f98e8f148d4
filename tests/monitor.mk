# Bench monitors

MONITOR_DIR := $(BUILD)/monitor
MONITOR_RTL ?= $(RTL)
MONITOR_STUCK := u_tmpl.g_bank[3].u_bank.u_macro

.PHONY: gate-counters bist-gate
gate-counters bist-gate: SIM_THREADS = 1

# Open cycles of the root, branch and register-group gates over the power windows of the partial-load and idle runs
gate-counters:
	@mkdir -p $(MONITOR_DIR)
	@echo "gate-counters: partial-load run with the gate counters"
	@$(call simulate_monitor,+test=partial,$(MONITOR_RTL),tests/monitor/owr_gate_counters.sv,$(MONITOR_DIR)/gate_counters.log)
	@echo "gate-counters: idle run with the gate counters"
	@$(call simulate_monitor,+test=idle,$(MONITOR_RTL),tests/monitor/owr_gate_counters.sv,$(MONITOR_DIR)/gate_counters_idle.log)

# Root gate enable through every BIST run, with fault-free macros and with one stuck bit
bist-gate:
	@mkdir -p $(MONITOR_DIR)
	@echo "bist-gate: BIST run with fault-free macros"
	@$(call simulate_monitor,+test=bist,$(MONITOR_RTL),tests/monitor/owr_bist_gate.sv,$(MONITOR_DIR)/bist_gate.log)
	@echo "bist-gate: BIST run with a stuck bit in $(MONITOR_STUCK)"
	@$(call simulate_monitor,+test=bist +sram_stuck=$(MONITOR_STUCK),$(MONITOR_RTL),tests/monitor/owr_bist_gate.sv,$(MONITOR_DIR)/bist_gate_stuck.log)

# Show that each monitor fails on a patched copy of the RTL, built under $(MONITOR_DIR)/NAME
.PHONY: monitor-cases
monitor_case_rtl = $(addprefix $(MONITOR_DIR)/$(1)/,$(RTL))

monitor-cases:
	@for case in bist_root_gate_closes bist_back_end_gate_closes gate_back_end_open gate_frame_copy_open gate_pclk_grain_open; do \
	  rm -rf $(MONITOR_DIR)/$$case && mkdir -p $(MONITOR_DIR)/$$case && cp -r rtl $(MONITOR_DIR)/$$case/ \
	    && patch -s -d $(MONITOR_DIR)/$$case -p1 < tests/cases/$$case.patch || exit 1; \
	done
	@echo "monitor-cases: root gate closed during BIST"
	! $(MAKE) --no-print-directory bist-gate MONITOR_RTL="$(call monitor_case_rtl,bist_root_gate_closes)" \
	  MONITOR_DIR=$(MONITOR_DIR)/bist_root_gate_closes
	@echo "monitor-cases: back-end gate free to close during BIST"
	! $(MAKE) --no-print-directory bist-gate MONITOR_RTL="$(call monitor_case_rtl,bist_back_end_gate_closes)" \
	  MONITOR_DIR=$(MONITOR_DIR)/bist_back_end_gate_closes
	@echo "monitor-cases: back-end gate always open"
	! $(MAKE) --no-print-directory gate-counters MONITOR_RTL="$(call monitor_case_rtl,gate_back_end_open)" \
	  MONITOR_DIR=$(MONITOR_DIR)/gate_back_end_open
	@echo "monitor-cases: frame copy's gate always open"
	! $(MAKE) --no-print-directory gate-counters MONITOR_RTL="$(call monitor_case_rtl,gate_frame_copy_open)" \
	  MONITOR_DIR=$(MONITOR_DIR)/gate_frame_copy_open
	@echo "monitor-cases: pclk grain group's gate open on every access"
	! $(MAKE) --no-print-directory gate-counters MONITOR_RTL="$(call monitor_case_rtl,gate_pclk_grain_open)" \
	  MONITOR_DIR=$(MONITOR_DIR)/gate_pclk_grain_open
	@echo "monitor-cases: each monitor failed on its bad input"
