# LAYOUT HOOKS
# Steps of the top's layout that use the layout tool's own commands. The
# flow sources each script by the variable that names it.
export BUS_LAYERS_TCL = tools/hooks/bus_layers.tcl
export FREE_LAYERS_TCL = tools/hooks/free_layers.tcl
export TRUNK_LAYERS_TCL = tools/hooks/trunk_layers.tcl
export TIMING_AIM_TCL = tools/hooks/timing_aim.tcl
export FAILING_PATHS_TCL = tools/hooks/failing_paths.tcl
export ROUTED_REPAIR_TCL = tools/hooks/routed_repair.tcl
TOOL_HOOKS = tools/hooks.mk $(wildcard tools/hooks/*.tcl)
