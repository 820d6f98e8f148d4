# Parasitics and timing reports of the final layout

# Sessions are pinned at four threads. Run them one at a time, or two at a time with REPORT_THREADS=2.
REPORT_THREADS := 4
REPORT_MODES := func shift bist
REPORT_CORNERS := SS TT FF
REPORTS := $(LAYOUT)/reports
REPORT_SUMMARIES := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/$(mode)_$(corner).json))

# A database kept outside the flow (LAYOUT=build/backend/route3) is read as it stands, so that make never rebuilds it
ifeq ($(LAYOUT),$(BUILD)/layout)
REPORT_DATABASE := $(LAYOUT)/final.def
else
REPORT_DATABASE := $(LAYOUT)/final.odb
endif

.PHONY: spef reports
spef: $(foreach corner,$(REPORT_CORNERS),$(LAYOUT)/final_$(corner).spef)
reports: $(REPORTS)/timing_tables.rst $(REPORTS)/worst_paths.rst

# Parasitics, one corner a session
$(LAYOUT)/final_%.spef: $(REPORT_DATABASE) flow/report_spef.tcl
	@echo "spef: $* corner"
	@rm -f $@
	@CORNER=$* LAYOUT_DIR=$(LAYOUT) $(call report_session,flow/report_spef.tcl,$(LAYOUT)/spef_$*,)
	@grep "^spef: wrote" $(LAYOUT)/spef_$*.log
	@test -s $@

# Timing of one mode at one corner, with the full report and its summary
define report_rule
$(REPORTS)/$(1)_$(2).json: $(LAYOUT)/final_$(2).spef $(REPORT_DATABASE) flow/report_timing.tcl \
  constraints/owr_$(1).sdc constraints/owr_clocks.sdc constraints/owr_ports.sdc
	@mkdir -p $(REPORTS)
	@echo "reports: $(1) at $(2)"
	@rm -f $$@
	@MODE=$(1) CORNER=$(2) LAYOUT_DIR=$(LAYOUT) REPORT_DIR=$(REPORTS) \
	  $$(call report_session,flow/report_timing.tcl,$(REPORTS)/$(1)_$(2),clocked)
	@grep "^report: $(1) $(2)" $(REPORTS)/$(1)_$(2).log
	@test -s $$@
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call report_rule,$(mode),$(corner)))))

# Tables for the hand-off document and the worst paths for the run record
REPORT_RUN ?= $(notdir $(LAYOUT)), make reports
$(REPORTS)/timing_tables.rst: $(REPORT_SUMMARIES) scripts/report_tables.py
	python3 scripts/report_tables.py --run "$(REPORT_RUN)" --out $@ $(REPORT_SUMMARIES)

$(REPORTS)/worst_paths.rst: $(REPORT_SUMMARIES) scripts/worst_paths.py
	python3 scripts/worst_paths.py --run "$(REPORT_RUN)" --out $@ $(REPORTS)
