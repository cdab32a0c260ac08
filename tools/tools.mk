# synthesis: $(call synthesize,top,folder,sources)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 && tools/check_log.sh $(2)/synth.log

# layout step: $(call layout,script,log)
THREADS ?= 8
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 && tools/check_log.sh $(2)

# openroad itself, for pictures from DEF
picture_tool = openroad -threads 8 -no_splash -exit

# equivalence of a layout stage with the RTL: $(call equivalence,stage,sources)
equivalence = tools/equiv.sh $(1) $(2)

# openroad's extraction for the hand-off SPEF, the one that sign-off makes: $(call extraction,script,log)
extraction = openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 && tools/check_log.sh $(2)

# sign-off's timer for the power of each cell, since the router's own reads the scan flops' clock pin
# power low: $(call power_analysis,script,log)
power_analysis = openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 && tools/check_log.sh $(2)

# openroad's timer, for a chip's view of the hand-off timing models: $(call model_timing,script,log)
model_timing = openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 && tools/check_log.sh $(2)
