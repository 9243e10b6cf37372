THREADS ?= 8

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
synthesize = SYNTH_OUT=$(1) gatesyn $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# layout stages
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# settings of the placement repairs
export PLACE_SETTINGS := tools/place_settings.tcl
# revision B's, which read those and keep revision A's logic
PLACE_SETTINGS_B := tools/place_settings_b.tcl

# repair on extracted wires after detailed routing
export ROUTED_REPAIR := tools/route_repair.tcl

# pictures and sign-off views
view = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null
