# ==============================================================================
# Makefile    Kit, flow, check and sign-off targets of cpmd
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
MAKEFLAGS   += --no-builtin-rules

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES := 8

WORK    := $(CURDIR)/build/flow
STAMPS  := $(WORK)/stamps
RESULTS := $(WORK)/results/sky130hd/cpmd/base
REPORTS := $(WORK)/reports/sky130hd/cpmd/base

# Placement times setup and repairs slew, so it loads the slow corner alone
PLACE_CORNERS := slow

# ECO settings reach the flow's scripts through the environment
include flow/config_eco.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all kit synth floorplan place first-grt cts grt route eco eco-setup eco-rerun finish early check-floorplan placement-image FORCE
.DEFAULT_GOAL := all

all: finish early check-floorplan

# ==============================================================================
# Stage inputs
# ==============================================================================

# A stage runs again only when the content of its inputs changes. Each .hash
# file is rewritten only then, and the stage stamp depends on it.

FLOW_COMMON = flow/config.mk constraints/cpmd_func.sdc
FLOW_CTS    = flow/config_cts.mk
FLOW_GRT    = flow/config_grt.mk
FLOW_ROUTE  = flow/config_route.mk
FLOW_ECO    = flow/config_eco.mk flow/eco.tcl flow/grt_pre.tcl flow/padding.tcl flow/clock_tree.tcl
KIT_OUTPUTS = build/kit/kit.mk build/kit/*.tcl build/kit/sram/*

kit_inputs       = $(sort $(wildcard kit/*))
synth_inputs     = $(sort $(wildcard rtl/*.sv rtl/*.svh)) $(FLOW_COMMON) flow/synth.tcl \
                   flow/synth_check.tcl flow/cell_count.tcl
floorplan_inputs = $(FLOW_COMMON) flow/outline.tcl flow/scan_replace.tcl flow/pins.tcl \
                   flow/routing_layers.tcl flow/macros.tcl flow/macro_check.tcl \
                   flow/tapcell.tcl flow/pdn.tcl flow/pdn_post.tcl flow/spares.tcl
gp_inputs        = $(FLOW_COMMON) flow/place_pre.tcl flow/place_post.tcl flow/padding.tcl \
                   flow/capture_registers.tcl flow/scan_stitch.tcl flow/macro_buffers.tcl \
                   flow/check_constraints.tcl flow/cell_count.tcl flow/spares.tcl
place_inputs     = $(FLOW_COMMON) flow/padding.tcl flow/detail_place_pre.tcl flow/spares.tcl flow/spares_check.tcl
first-grt_inputs = $(FLOW_COMMON) flow/grt_pre.tcl flow/padding.tcl flow/first_route.tcl \
                   flow/congestion.tcl flow/congestion_image.py
cts_inputs       = $(FLOW_COMMON) $(FLOW_CTS) flow/cts_pre.tcl flow/cts_post.tcl flow/buffer_chains.tcl \
                   flow/clock_tree.tcl flow/padding.tcl flow/margin_report.tcl
grt_inputs       = $(FLOW_COMMON) $(FLOW_CTS) $(FLOW_GRT) flow/global_route.tcl flow/grt_pre.tcl flow/grt_post.tcl \
                   flow/buffer_chains.tcl \
                   flow/grt_clock_diodes.tcl flow/clock_diodes.tcl flow/clock_tree.tcl flow/grt_repair.tcl \
                   flow/padding.tcl flow/margin_report.tcl
route_inputs     = $(FLOW_COMMON) $(FLOW_CTS) $(FLOW_GRT) $(FLOW_ROUTE) flow/pin_edges.tcl
eco_inputs       = $(FLOW_COMMON) $(FLOW_CTS) $(FLOW_GRT) $(FLOW_ROUTE) $(FLOW_ECO)
eco-setup_inputs = $(FLOW_COMMON) $(FLOW_CTS) $(FLOW_GRT) $(FLOW_ROUTE) $(FLOW_ECO) flow/eco_setup.tcl
finish_inputs    = $(FLOW_COMMON) $(FLOW_CTS) $(FLOW_GRT) $(FLOW_ROUTE) flow/pin_edges.tcl $(FLOW_ECO) \
                   flow/spares.tcl flow/spares_check.tcl

# $(1) stage, $(2) further files, $(3) tool version command
define hash_rule
$(STAMPS)/$(1).hash: FORCE $(if $(2),| $(STAMPS)/kit.done)
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_inputs) $(2) /dev/null; $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call hash_rule,kit,,true))
$(eval $(call hash_rule,synth,$(KIT_OUTPUTS),yosys -V))
$(eval $(call hash_rule,floorplan,$(KIT_OUTPUTS),openroad -version))
$(eval $(call hash_rule,gp,$(KIT_OUTPUTS),openroad -version; echo $(PLACE_CORNERS)))
$(eval $(call hash_rule,place,$(KIT_OUTPUTS),openroad -version; echo $(PLACE_CORNERS)))
$(eval $(call hash_rule,first-grt,$(KIT_OUTPUTS),openroad -version))
$(eval $(call hash_rule,cts,$(KIT_OUTPUTS),openroad -version))
$(eval $(call hash_rule,grt,$(KIT_OUTPUTS),openroad -version))
$(eval $(call hash_rule,route,$(KIT_OUTPUTS),openroad -version))
$(eval $(call hash_rule,eco,$(KIT_OUTPUTS),openroad -version))
$(eval $(call hash_rule,eco-setup,$(KIT_OUTPUTS),openroad -version))
$(eval $(call hash_rule,finish,$(KIT_OUTPUTS),openroad -version; klayout -v))

FORCE:

# ==============================================================================
# Kit
# ==============================================================================

kit: $(STAMPS)/kit.done

$(STAMPS)/kit.done: $(STAMPS)/kit.hash
	tclsh kit/make_kit.tcl build/kit
	test -s build/kit/kit.mk
	touch $@

# ==============================================================================
# Flow
# ==============================================================================

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
first-grt: $(STAMPS)/first-grt.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
eco-setup: $(STAMPS)/eco-setup.done
finish: $(STAMPS)/finish.done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/kit.done
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(ORFS) do-floorplan
	touch $@

# Global placement by itself is what CI needs
$(STAMPS)/gp.done: $(STAMPS)/gp.hash $(STAMPS)/floorplan.done
	$(ORFS) CORNERS=$(PLACE_CORNERS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/gp.done
	$(ORFS) CORNERS=$(PLACE_CORNERS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Global route of the placement alone, to judge the channels
$(STAMPS)/first-grt.done: $(STAMPS)/first-grt.hash $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/first_route.tcl RUN_LOG_NAME_STEM=3_7_first_grt
	$(PYTHON_EXE) flow/congestion_image.py $(REPORTS)/3_7_congestion.csv $(REPORTS)/3_7_congestion.png
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_clock_diodes.tcl RUN_LOG_NAME_STEM=5_1_grt_clock_diodes
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	touch $@

# The router's database is kept as 5_2_drt.odb. The ECO reads it and writes
# 5_2_route.odb, which fill reads, so the ECO is a stage of its own.
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_drt.odb
	touch $@

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	$(MAKE) --no-print-directory eco-rerun
	touch $@

eco-rerun:
	test -s $(RESULTS)/5_2_drt.odb
	rm -f $(REPORTS)/5_2_eco.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	test -s $(REPORTS)/5_2_eco.rpt
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_eco.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Setup closure by sizing reads the ECO's database, 5_2_eco.odb, and writes
# 5_2_route.odb again for fill
$(STAMPS)/eco-setup.done: $(STAMPS)/eco-setup.hash $(STAMPS)/eco.done
	test -s $(RESULTS)/5_2_eco.odb
	rm -f $(REPORTS)/5_2_eco_setup.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_2_eco_setup
	test -s $(REPORTS)/5_2_eco_setup.rpt
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/eco-setup.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	test -s $(RESULTS)/6_final.odb
	test -s $(RESULTS)/6_final.gds
	touch $@

# ==============================================================================
# Checks
# ==============================================================================

early: $(STAMPS)/gp.done
	signoff run signoff/cpmd.toml --early $(RESULTS)/3_3_place_gp.odb

CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb

check-floorplan: $(STAMPS)/gp.done
	CPMD_CHECK_DB=$(abspath $(CHECK_DB)) $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# ==============================================================================
# Verification
# ==============================================================================

.PHONY: prove-mutant90
prove-mutant90:
	scripts/prove_mutant90.sh

# ==============================================================================
# Hand-off views
# ==============================================================================

VIEWS_DB  ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds

.PHONY: views
views: $(STAMPS)/finish.done
	scripts/views.sh -o build/views $(VIEWS_DB) $(VIEWS_GDS)

# ==============================================================================
# Sign-off
# ==============================================================================

# The sign-off command judges the whole design in both modes at every corner.
# The block's own scripts follow: scan shift through every chain, the
# four-state check after reset, and the figures that the command does not
# measure. Every step runs, and the target fails if any of them failed.
# measure.sh reads the parasitics that the full sign-off run leaves, so it
# must follow that run in the same folder.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff measure margin-table sram-read
signoff: $(STAMPS)/finish.done views
	status=0; \
	signoff run signoff/cpmd.toml $(SIGNOFF_FLAGS) || status=1; \
	scripts/measure.sh --spef build/signoff/cpmd/parasitics || status=1; \
	$(MAKE) --no-print-directory sram-read || status=1; \
	$(MAKE) --no-print-directory margin-table || status=1; \
	scripts/scan_shift.sh $(RESULTS)/6_final.odb || status=1; \
	scripts/four_state.sh || status=1; \
	exit $$status

measure:
	scripts/measure.sh --spef build/signoff/cpmd/parasitics

# SRAM read paths with the 3 ns read views, on the database and slow-corner
# parasitics of the sign-off run
SRAM_READ_LIBS ?= $$(printf 'include build/kit/kit.mk\nvalue:\n\t@echo $$(KIT_ESTIMATE_LIB_FILES)\n' | \
  make -s --no-print-directory -f - value)
sram-read:
	mkdir -p build/sram_read
	CPMD_DB=build/signoff/cpmd/layout/final.odb \
	CPMD_SPEF=build/signoff/cpmd/parasitics/ss_100C_1v60.spef \
	CPMD_SDC=constraints/cpmd_func.sdc CPMD_LIBS="$(SRAM_READ_LIBS)" \
	CPMD_REPORT=build/sram_read/sram_read.rpt \
	  openroad -no_init -exit scripts/sram_read_check.tcl 2>&1 | tee build/sram_read/sram_read.log; \
	tail -n 1 build/sram_read/sram_read.log | grep -q '^sram read: PASS'

# Stage margin lists against the failures after extraction, timed on the
# slow-corner parasitics of the sign-off run
RUN ?= not named
margin-table:
	mkdir -p build/margin
	$(PYTHON_EXE) scripts/margin_table.py -w $(WORK) -o $(CURDIR)/build/margin/run \
	  --spef $(CURDIR)/build/signoff/cpmd/parasitics/ss_100C_1v60.spef \
	  --run "$(RUN)" --commit "$$(git rev-parse --short HEAD)" --rst > build/margin/table.rst
	tail -1 build/margin/table.rst

# ==============================================================================
# Estimates and pictures
# ==============================================================================

ESTIMATE_DB ?= $(RESULTS)/3_place.odb

sram-estimate: $(STAMPS)/place.done
	CPMD_DB=$(ESTIMATE_DB) CPMD_REPORT=$(REPORTS)/sram_read_3ns.rpt \
	CPMD_LIBS="$$(make -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-KIT_ESTIMATE_LIB_FILES | sed 's/^[^:]*: *//')" \
	  openroad -no_init -exit scripts/sram_read_estimate.tcl

# Picture of the placed block with the standard cells coloured by unit
PLACEMENT_IMAGE ?= runs/placement.png
placement-image: $(STAMPS)/place.done
	CPMD_DB=$(RESULTS)/3_place.odb CPMD_CSV=$(WORK)/3_place_units.csv \
	  openroad -no_init -exit scripts/placement_image.tcl
	$(PYTHON_EXE) scripts/placement_image.py $(WORK)/3_place_units.csv $(PLACEMENT_IMAGE) \
	  $(basename $(PLACEMENT_IMAGE))_legend.rst

layout-image: $(STAMPS)/place.done
	mkdir -p runs
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(WORK)/3_place.def' | openroad -no_init -exit
	$(PYTHON_EXE) scripts/layout_image.py $(WORK)/3_place.def runs/layout.png runs/layout_small.png \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef build/kit/sram/*.lef

.PHONY: sram-estimate layout-image
