# Tool invocations for the make flow

# Threads for every step, on a machine shared by the team
FLOW_THREADS := 4

# Versions, which are part of every stage's input hash
SYNTHESIS_VERSION = $(shell gatesyn --version 2>&1)
LAYOUT_VERSION = $(shell laypnr --version 2>&1)

# Synthesis of a level, with the timing views of its macros among the
# sources: $(call synthesize,DESIGN,OUT_DIR,SOURCES,LOG)
SYNTHESIS_SCRIPT := tools/synth.tcl
synthesize = gatesyn $(SYNTHESIS_SCRIPT) $(1) $(2) $(FLOW_THREADS) $(3) 2>&1 | tee $(4)

# Options of the layout tool's own tree builder, which the clock tree
# stage adds to its command: a bound on skew, which the builder would
# otherwise spend on timing, of 25 ps, so that the tile's 40 ps share
# keeps room for routing
export CLOCK_TREE_OPTIONS := -max_skew 25

# Layout script of flow/: $(call lay_out,SCRIPT,LOG)
lay_out = laypnr -threads $(FLOW_THREADS) -no_splash -exit -log $(2) $(1)

# Equivalence of a tile netlist with the RTL, guided by the hints of its
# synthesis: $(call prove_equivalence,WORK_DIR,TOP,NETLIST,HINTS_DIR,SOURCES,LIBRARIES,SCAN)
# With SCAN = scan the netlist has stitched chains: scan_out is taken off
# the reference and a copy of the netlist, and scan_en is held at 0. The
# checker refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with its inputs in in/ below it.
strip_scan_out = sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/'
define prove_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp -r $(4) $(1)/in/hints
	gatesyn ref --top $(2) $(if $(7),--remove-port scan_out) -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1
	$(if $(7),$(strip_scan_out),cat) $(3) > $(1)/in/net.v
	sed -e 's|@TOP@|$(2)|' -e "s|@LIBRARIES@|$(foreach library,$(6),'$(library)',)|" -e 's|,]|]|' \
	  -e 's|@THREADS@|$(FLOW_THREADS)|' tools/equiv_job.yaml > $(1)/job.yaml
	$(if $(7),echo 'constants: {scan_en: 0}' >> $(1)/job.yaml)
	cd $$(realpath $(1)) && /usr/bin/time -f '%e s wall, %M kB' eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

# Sequential equivalence of a port's synthesized netlist with another RTL
# form of it, from one cycle of both resets:
# $(call prove_port_equivalence,WORK_DIR,REFERENCE_TOP,REFERENCE_SOURCES,TOP,SOURCES,LIBRARIES)
# Registers are free, because the two forms hold different ones. The recipe
# ends on a line "equivalence: " with equal, the designs differ, no answer
# or could not run.
define prove_port_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(2) -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	gatesyn --top $(4) $(addprefix --lib ,$(6)) --threads $(FLOW_THREADS) --same-polarity -o $(1)/in/net.v $(5) \
	  > $(1)/synth.log 2>&1
	sed -e 's|@REFERENCE@|$(2)|' -e 's|@TOP@|$(4)|' -e "s|@LIBRARIES@|$(foreach library,$(6),'$(library)',)|" \
	  -e 's|,]|]|' -e 's|@THREADS@|$(FLOW_THREADS)|' tools/port_equiv_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && /usr/bin/time -f '%e s wall, %M kB' eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; sed -n 's/^.*\] Verdict: //p' run.log; tail -n 1 run.log; \
	  case $$status in \
	    0) echo "equivalence: equal";; \
	    1) echo "equivalence: the designs differ";; \
	    2) echo "equivalence: no answer";; \
	    *) echo "equivalence: could not run (exit $$status)";; \
	  esac; \
	  exit $$status
endef

# Check that the four tools answer before a run depends on them
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done
