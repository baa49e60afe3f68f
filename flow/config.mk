# ==============================================================================
# config.mk    Block configuration of cpmd for the ORFS flow
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export DESIGN_NAME     = cpmd
export DESIGN_NICKNAME = cpmd
export PLATFORM        = sky130hd

# ==============================================================================
# Kit layer
# ==============================================================================

# The kit layer restricts the platform (don't-use list, clock cells, tie, tap,
# fill and endcap, run-time SRAM views, layer RC). Until it is generated, the
# stock platform settings and the installed SRAM views apply.
-include $(PROJECT_DIR)/build/kit/kit.mk

SRAM_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

ifneq ($(KIT_SRAM_LEFS),)
export ADDITIONAL_LEFS = $(KIT_SRAM_LEFS)
export ADDITIONAL_LIBS = $(KIT_SRAM_LIBS)
export ADDITIONAL_GDS  = $(KIT_SRAM_GDS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_SLOW_LIB_FILES)
export FAST_LIB_FILES  = $(KIT_FAST_LIB_FILES)

# Synthesis maps at the slow corner, where setup is signed off. The platform
# assigns LIB_FILES after this file is read, hence the override.
override export LIB_FILES = $(KIT_SLOW_LIB_FILES)
else
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
endif

# ==============================================================================
# Sources and constraints
# ==============================================================================

export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE             = $(PROJECT_DIR)/constraints/cpmd_func.sdc

# SDC_FILE is unset after floorplan, so the hooks read the mode file by this name
export CPMD_FUNC_SDC        = $(SDC_FILE)

# ==============================================================================
# Synthesis
# ==============================================================================

# read_slang drops assertions (--ignore-assertions) and defines SYNTHESIS
export SYNTH_HDL_FRONTEND        = slang
export SYNTH_HIERARCHICAL        = 1
export SYNTH_MINIMUM_KEEP_SIZE   = 1000
# The kit's full and half adders map every sum. Units whose adders lie on
# long paths skip Yosys's pre-mapping ABC pass (flow/synth.tcl), which would
# turn their sums into ripple chains of full adders (runs/synthesis.rst).
export SYNTH_ARGS                =
export ABC_AREA                  = 0
export ADDER_MAP_FILE            = $(FLOW_HOME)/platforms/sky130hd/cells_adders_hd.v
export SYNTH_SCRIPT              = $(FLOW_DIR)/synth.tcl
export CPMD_SYNTH_DIRECT_MODULES = cpmd_bmu cpmd_ctrl cpmd_scaler
export ABC_CLOCK_PERIOD_IN_PS    = 12500
export POST_SYNTH_TCL            = $(FLOW_DIR)/synth_check.tcl

# ==============================================================================
# Floorplan
# ==============================================================================

# Starting utilization of the area open to standard cells, in percent
export CPMD_UTILIZATION    = 46
export CPMD_ASPECT_RATIO   = 1.4
export CPMD_HALO_UM        = 10
export CPMD_PIN_HALO_UM    = 2
export CPMD_CHANNEL_NETS_PER_UM = 2.0

# Written by outline.tcl from the synthesized netlist: DIE_AREA and CORE_AREA
CPMD_WORK    = $(or $(WORK_HOME),$(PROJECT_DIR)/build/flow)
CPMD_OBJECTS = $(CPMD_WORK)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
export CPMD_OUTLINE = $(CPMD_OBJECTS)/outline.tcl
-include $(CPMD_OBJECTS)/outline.mk

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/routing_layers.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_post.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ==============================================================================
# Placement
# ==============================================================================

# Setup margin held at global placement, derived in the run record on margins
export CPMD_PLACE_SETUP_MARGIN = 0.6

# Every repair_design from placement on aims 20% inside the 0.75 ns slew
# limit and the Liberty capacitance limits. In run R6 extraction put 838 pins
# at ss just over the limit (median 0.78 ns) that the estimate had passed,
# and antenna diodes added after the last repair load the nets further.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# repair_timing would take out the buffers beside the SRAM pins
# (macro_buffers.tcl) on the paths that it works on
export SKIP_BUFFER_REMOVAL = 1

# Routability mode inflated the cells by 43% on this floorplan. The channel
# blockages keep the channels clear instead.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_post.tcl
# Before legalization, the tie-cell padding and the cells over the SRAM
# columns moved to the side their nets need (runs/first_grt.rst, section 4)
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/detail_place_pre.tcl
export CPMD_LOCKUP_CELL       = sky130_fd_sc_hd__dlxtn_1
export CPMD_RESET_PORTS       = core_rst_n axil_rst_n

# The platform's tie settings are synthesis-only; later hooks read this list
export CPMD_TIE_CELLS = $(sort $(firstword $(TIEHI_CELL_AND_PORT)) $(firstword $(TIELO_CELL_AND_PORT)))

# ==============================================================================
# Spare cells
# ==============================================================================

# Groups of this mix and one tie cell, as many as make CPMD_SPARE_SHARE percent
# of the synthesized standard-cell area. The outline counts them, placement
# inserts them after global placement, and both hooks below check them.
export CPMD_SPARE_SHARE = 1.0
export CPMD_SPARE_GROUP = sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__mux2_1 \
                          sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 \
                          sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_1 \
                          sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__nor2_1 \
                          sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares_check.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/spares_check.tcl

# ==============================================================================
# Clock tree, route and finish
# ==============================================================================

# Kept apart so that the earlier stages are not redone when only these change
include $(FLOW_DIR)/config_cts.mk
include $(FLOW_DIR)/config_grt.mk
include $(FLOW_DIR)/config_route.mk
