# Tool invocations for the top level

# Options of the layout tool's own tree builder for the top's clock trees
# (flow/top/cts.tcl): a clock slew aim of 55 ps, and no balancing of one
# tree against the others, which would delay some by up to 300 ps. The
# tree of the top's own sinks also bounds its skew at 30 ps.
export TOP_GATED_TREE_OPTIONS := -max_slew 55 -no_tree_balance
export TOP_TREE_OPTIONS := -max_slew 55 -max_skew 30 -no_tree_balance

# Repair on extracted routes after detailed routing, by the layout tool's
# own command, which flow/top/route.tcl sources as a hook
export ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
TOP_ROUTE_HOOKS := $(ROUTED_REPAIR_HOOK)
