# ==============================================================================
# config_route.mk    Detailed route and finish settings of cpmd
# ==============================================================================

# Run R4 fell from 43,939 violations to 778 by the tenth iteration and gained
# nothing in the next: the rest lie at the macros' side pin edges, which more
# iterations do not clear (runs record R4)
export DETAILED_ROUTE_END_ITERATION = 10
# The antenna repair after detailed routing stopped with a crash in its diode
# placement (signal 11 in RepairAntennas::setDiodeLoc, run R5), so it is left
# out, and the nets still over the ratio stand as antenna misses
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Obstructions and track lines that steer the router's access to the SRAM
# side pin edges (runs record, macro edges)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pin_edges.tcl

# The final report's drop analysis names the block's own supply nets
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
