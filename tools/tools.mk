THREADS ?= 8

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
synthesize = SYNTH_OUT=$(1) gatesyn $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# layout stages
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# pictures and sign-off views
view = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null
