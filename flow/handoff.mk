# Hand-off views and test access on the final netlist

HANDOFF := $(LAYOUT)/views
VIEW_MODES := func shift bist
HANDOFF_FILES := final.gds final.lef final.v owr_slow.lib owr_typical.lib owr_fast.lib \
  final_SS.spef final_TT.spef final_FF.spef $(foreach mode,$(VIEW_MODES),owr_$(mode).sdc)
OUTLINE := 315.36 157.68

# A database kept outside the flow (LAYOUT=build/backend/route3) is read as it stands, so that make never rebuilds it
ifeq ($(LAYOUT),$(BUILD)/layout)
VIEW_DATABASE := $(LAYOUT)/final.def
VIEW_LAYOUT_FILES := $(LAYOUT)/final.gds $(LAYOUT)/final.lef $(LAYOUT)/final.v
else
VIEW_DATABASE := $(LAYOUT)/final.odb
VIEW_LAYOUT_FILES :=
endif

# Read each corner's own parasitics into its Liberty view
$(LAYOUT)/owr_slow.lib: $(VIEW_DATABASE) $(LAYOUT)/final_SS.spef
$(LAYOUT)/owr_typical.lib: $(VIEW_DATABASE) $(LAYOUT)/final_TT.spef
$(LAYOUT)/owr_fast.lib: $(VIEW_DATABASE) $(LAYOUT)/final_FF.spef

# Constraints of each mode, resolved on the final layout, one session a mode
$(foreach mode,$(VIEW_MODES),$(LAYOUT)/owr_$(mode).sdc) &: $(VIEW_DATABASE) flow/views_sdc.tcl flow/corners.tcl $(SDC_FILES)
	@for mode in $(VIEW_MODES); do \
	  echo "views: $$mode constraints"; \
	  MODE=$$mode $(call layout,views_sdc,) || exit 1; \
	  mv $(LAYOUT)/views_sdc.log $(LAYOUT)/views_sdc_$$mode.log; \
	done

# Gather the views and check them against each other
VIEW_FILES := $(VIEW_LAYOUT_FILES) $(addprefix $(LAYOUT)/,$(filter-out final.gds final.lef final.v,$(HANDOFF_FILES)))
$(HANDOFF)/check.pass: $(VIEW_DATABASE) $(VIEW_FILES) scripts/handoff_views.py
	@rm -f $@
	@mkdir -p $(HANDOFF)
	@echo "views: $(words $(HANDOFF_FILES)) files into $(HANDOFF)"
	@for file in $(HANDOFF_FILES); do \
	  ln -f $(LAYOUT)/$$file $(HANDOFF)/$$file 2> /dev/null || cp -f $(LAYOUT)/$$file $(HANDOFF)/$$file || exit 1; \
	done
	@python3 scripts/handoff_views.py --outline $(OUTLINE) --lef $(HANDOFF)/final.lef --netlist $(HANDOFF)/final.v \
	  $(foreach corner,slow typical fast,--lib $(corner)=$(HANDOFF)/owr_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(HANDOFF)/owr_$(mode).sdc) > $(HANDOFF)/check.log 2>&1; \
	  status=$$?; cat $(HANDOFF)/check.log; exit $$status
	@touch $@

# BIST and TAP through the test port on the final netlist, then BIST with one macro's model made faulty
# The planted fault must show as that macro's fail bit alone in every run of the bench.
BIST_DIR := $(LAYOUT)/bist
BIST_STUCK ?= u_offset.u_store.u_macro
.PHONY: bist-tap
bist-tap: $(DFT)/cells_L.v $(VIEW_DATABASE)
	@mkdir -p $(BIST_DIR)
	@echo "bist-tap: tap on $(LAYOUT)/final.v"
	@$(call simulate_netlist_test,tap,,$(LAYOUT)/final.v,$(BIST_DIR)/tap.log)
	@echo "bist-tap: bist on $(LAYOUT)/final.v"
	@$(call simulate_netlist_test,bist,,$(LAYOUT)/final.v,$(BIST_DIR)/bist.log)
	@python3 scripts/handoff_bist.py $(BIST_DIR)/bist.log
	@echo "bist-tap: bist with a stuck bit in $(BIST_STUCK)"
	@$(call simulate_netlist_test,bist,'+sram_stuck=$(BIST_STUCK)',$(LAYOUT)/final.v,$(BIST_DIR)/bist_stuck.log)
	@python3 scripts/handoff_bist.py $(BIST_DIR)/bist_stuck.log '$(BIST_STUCK)'
