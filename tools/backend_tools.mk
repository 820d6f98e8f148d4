# Tool commands of the back-end stages

# Let these messages pass the run checks. The SRAMs' typical view is read at both corners under one library name
# (STA-1140), the kit's fast SIMPLE RVT library lacks some XNOR and XOR arcs of the slow one (STA-1122), reports that
# name no corner take the slow one (STA-1556), the technology's pad layer has density rules without steps (DRT-9890),
# and the ASAP7 technology LEF has no antenna rules, so the antenna check finds nothing by construction (ANT-9700).
BACKEND_ALLOW := STA-1140,STA-1122,STA-1556,DRT-9890,ANT-9700

# Layout: stage flow/$(1).tcl under the log name $(3), ending with the run checks $(2)
backend_layout = STAGE_SCRIPT=flow/$(1).tcl STAGE_CHECKS="$(2)" \
  laypnr -threads $(THREADS) --run-record $(LAYOUT)/$(3).run.json --no-guess --allow $(BACKEND_ALLOW) \
  -exit -no_splash -log $(LAYOUT)/$(3).log tools/stage.tcl > /dev/null

# Timing views: one corner a session. The model drops exceptions that end on clocks or pins (LPN-0006), so the
# crossings' bounds and the reset bounds are not in it and are left to the integrator's own constraints.
backend_views = CORNER=$(1) STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS="" \
  laypnr -threads $(THREADS) --run-record $(LAYOUT)/views_$(1).run.json --no-guess --allow $(BACKEND_ALLOW),LPN-0006 \
  -exit -no_splash -log $(LAYOUT)/views_$(1).log tools/stage.tcl > /dev/null

# Reports
# The unconstrained endpoints that pass are the 26 input bits that the interface leaves unread (STA-9764). V9 joins
# M9 to the pad layer, which carries no wire here, and is the one cut layer without a resistance (LPN-0085).
REPORT_ALLOW := $(BACKEND_ALLOW),STA-9764:26 unconstrained endpoint(s),LPN-0085:Pad V9

# Report session: script $(1) with the log $(2).log, at $(REPORT_THREADS) threads, ending with the run checks $(3)
# A session that names no checks is judged on all that it timed, and the unread inputs leave that not checked.
report_session = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" \
  laypnr -threads $(REPORT_THREADS) --run-record $(2).run.json --no-guess --allow "$(REPORT_ALLOW)" \
  -exit -no_splash -log $(2).log tools/stage.tcl > /dev/null || { tail -n 20 $(2).log; exit 1; }
