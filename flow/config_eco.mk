# ==============================================================================
# config_eco.mk    ECO settings after detailed route
# ==============================================================================

# Repair margins on extracted parasitics. The hold margin is the flow's own
# HOLD_SLACK_MARGIN.
export CPMD_ECO_SLEW_MARGIN    = 10
export CPMD_ECO_CAP_MARGIN     = 10
export CPMD_ECO_SETUP_MARGIN   = 0.05

# The router's own antenna repair crashes on this block (run R5), so the
# stage puts diodes, or a buffer where a diode cannot reach the ratio, beside
# the gate pins that check_antennas names. Each further round costs one more
# detailed route.
export CPMD_ECO_DIODE_CELL     = sky130_fd_sc_hd__diode_2
export CPMD_ECO_ANTENNA_BUFFER = sky130_fd_sc_hd__buf_8
export CPMD_ECO_ANTENNA_ROUNDS = 3
