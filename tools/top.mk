# Tool invocations for the top level

# Synthesis of the top, the tile a timing view: $(call synthesize_top,OUT_DIR,TILE_LIBERTY,SOURCES,LOG)
synthesize_top = gatesyn tools/synth_top.tcl $(1) $(FLOW_THREADS) $(2) $(3) 2>&1 | tee $(4)
