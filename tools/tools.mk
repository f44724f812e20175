# Tool invocations for the make flow

# Threads for every step, on a machine shared by the team
FLOW_THREADS := 4

# Versions, which are part of every stage's input hash
SYNTHESIS_VERSION = $(shell gatesyn --version 2>&1)
LAYOUT_VERSION = $(shell laypnr --version 2>&1)

# Synthesis of the tile: $(call synthesize_tile,OUT_DIR,SOURCES,LOG)
synthesize_tile = gatesyn tools/synth.tcl $(1) $(FLOW_THREADS) $(2) 2>&1 | tee $(3)

# Layout script of flow/: $(call lay_out,SCRIPT,LOG)
lay_out = laypnr -threads $(FLOW_THREADS) -no_splash -exit -log $(2) $(1)
