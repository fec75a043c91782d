FHC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FHC_FLOW = $(FHC_ROOT)/flow
export FHC_FLOW_DIR = $(FHC_FLOW)

export DESIGN_NAME = fhc_top
export DESIGN_NICKNAME = fhc
export PLATFORM = asap7

# synthesis
export VERILOG_FILES ?= $(FHC_ROOT)/rtl/fhc_pkg.sv $(filter-out %/fhc_pkg.sv,$(sort $(wildcard $(FHC_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FHC_ROOT)/constraints/fhc_flow.sdc
export FHC_FLOW_SDC = $(SDC_FILE)
export FHC_FUNC_SDC = $(FHC_ROOT)/constraints/fhc_func.sdc
export ASAP7_USE_VT = RVT LVT
# The platform's adder map builds ripple chains of half adders (a 32-bit counter took 1.1 ns); without it
# Yosys maps carries as a parallel prefix and ABC optimizes them with the rest.
export ADDER_MAP_FILE =
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners for repair
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# Taps, the scan swap and placement buffers added 3.7 points to the synthesized 44% (run first-placement), so the
# core is sized at 42.4% of the synthesized area to bring cells, taps and macros to 46% after placement.
export CORE_UTILIZATION = 42.4
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
export POST_FLOORPLAN_TCL = $(FHC_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(FHC_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MACRO_PLACEMENT_TCL = $(FHC_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export TAPCELL_TCL = $(FHC_FLOW)/tapcell.tcl
export PDN_TCL = $(FHC_FLOW)/pdn.tcl

# placement
# Timing-driven placement adds buffers without supply connections, so global_connect runs again after it.
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(FHC_FLOW)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# LVT buffers from a root at the clk pin. The hooks clone the clock gates into leaf-sized copies and hang the SRAM
# clock pins on the register tree, so the tree is built only on the two root nets and nothing below a gate is
# buffered. Timing is repaired only after the SDC has been read again with the built tree.
export PRE_CTS_TCL = $(FHC_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(FHC_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -clk_nets {clk pclk} -sink_clustering_enable -repair_clock_nets -balance_levels \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FHC_FLOW)/global_route_pre.tcl

# GDS
# The fakeram macros have abstracts only, so their cells stay empty in the merged GDS.
export GDS_ALLOW_EMPTY = fakeram_.*
