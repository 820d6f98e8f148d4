# Tool commands

THREADS ?= 8

# Synthesis: netlist, stages and hints in the folder $(1), from the SDC $(2) and the sources $(3)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VTS="$(VTS)" SYNTH_THREADS=$(THREADS) \
  gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || { tail -n 20 $(1)/synth.log; exit 1; }

# Reference of the RTL for the equivalence check, without the scan outputs that only the layout drives
reference = gatesyn ref --top owr --threads $(THREADS) --remove-port scan_out \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --findings $(1).found -o $(1) $(2) > $(1).log 2>&1 \
  || { tail -n 20 $(1).log; exit 1; }

# Layout: stage flow/$(1).tcl, ending with the run checks $(2)
layout = STAGE_SCRIPT=flow/$(1).tcl STAGE_CHECKS="$(2)" \
  laypnr -threads $(THREADS) --run-record $(LAYOUT)/$(1).run.json --no-guess -exit -no_splash \
  -log $(LAYOUT)/$(1).log tools/stage.tcl > /dev/null \
  || { tail -n 20 $(LAYOUT)/$(1).log; exit 1; }

# Equivalence of the layout netlist with the RTL, run in the folder $(1) on its job and inputs in in/
equivalence = cd $(1) && eqcheck --config in/job.yaml > eqcheck.log 2>&1 \
  || { grep -v "search is at work" eqcheck.log | tail -n 8; exit 1; }
