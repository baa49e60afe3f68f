# ==============================================================================
# config_eco.mk    ECO settings after detailed route
# ==============================================================================

# Repair margins on extracted parasitics. The hold margin is the flow's own
# HOLD_SLACK_MARGIN.
export CPMD_ECO_SLEW_MARGIN    = 10
export CPMD_ECO_CAP_MARGIN     = 10
export CPMD_ECO_SETUP_MARGIN   = 0.05

# Nets over 0.65 ns of extracted slew at ss, the 0.75 ns limit less the slew
# margin of the flow, get a buffer halfway to their slow loads.
export CPMD_ECO_SPLIT_SLEW     = 0.65
export CPMD_ECO_SPLIT_BUFFER   = sky130_fd_sc_hd__buf_8

# Clock pins: the 150 ps limit at tt is about 245 ps at ss (1.63 times in run
# R8), held at 0.20 ns for the change after the incremental route. The
# core_clk spread is held 0.1 ns inside the 0.8 ns of the specification.
export CPMD_ECO_CLOCK_SLEW     = 0.20
export CPMD_ECO_CLOCK_SPREAD   = 0.70

# The router's own antenna repair crashes on this block (run R5), so the
# stage puts diodes, or a buffer where a diode cannot reach the ratio, beside
# the gate pins that check_antennas names. Each further round costs one more
# detailed route.
export CPMD_ECO_DIODE_CELL     = sky130_fd_sc_hd__diode_2
export CPMD_ECO_ANTENNA_BUFFER = sky130_fd_sc_hd__buf_8
export CPMD_ECO_ANTENNA_ROUNDS = 3

# Rounds of repair on extracted parasitics after the antenna rounds
export CPMD_ECO_EXTRACTED_ROUNDS = 2

# Detailed routes of one round, each after DRT-1231 at a kept net's pin
export CPMD_ECO_ROUTE_ATTEMPTS = 4
