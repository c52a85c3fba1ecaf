# gre_top: eight qr_engine partitions and the top logic, ORFS on asap7

export DESIGN_NAME = gre_top
export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The design's file list; the partition's RTL gives only its ports here, its Liberty view stands for it
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gre_top.json"))["files"]))')
export SDC_FILE = constraints/gre_top_func.sdc
export GRE_TOP_SDC = $(SDC_FILE)
export CORNER = WC
# LVT gives the flops and clock buffers, SLVT serves critical paths; RVT is loaded only for the
# port drivers of the constraints and kept off the mapper by DONT_USE_CELLS from gre_top.mk.
export ASAP7_USE_VT = LVT SLVT RVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Partition views; each corner's Liberty comes from a session of its own
QR_ENGINE_VIEWS ?= build/qr_engine/main/results/asap7/qr_engine/eco
export QR_ENGINE_LEF ?= $(QR_ENGINE_VIEWS)/qr_engine.lef
export QR_ENGINE_LIB_SLOW ?= $(QR_ENGINE_VIEWS)/qr_engine_slow.lib
export QR_ENGINE_LIB_FAST ?= $(QR_ENGINE_VIEWS)/qr_engine_fast.lib
export ADDITIONAL_LEFS = $(QR_ENGINE_LEF)
# The routed partition's layout, SRAMs included, is merged into the top's GDS
export ADDITIONAL_GDS = $(QR_ENGINE_VIEWS)/6_final.gds
# Synthesis takes the partition as a black box from its RTL: a Liberty cell has no LANES
# parameter, which the RTL's instances carry. Timing reads its views per corner below.
export SYNTH_BLACKBOXES = qr_engine
# The SRAM's Liberty only lets the partition's RTL elaborate behind the black box
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SYNTH_CANONICALIZE_TCL = flow/gre_top/synth_blackbox.tcl

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(QR_ENGINE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(QR_ENGINE_LIB_FAST)

# Floorplan: the outline follows from the partition's size
export PRE_FLOORPLAN_TCL = flow/gre_top/outline.tcl
# Every flop becomes its scan twin; the chains are stitched after global placement
export POST_FLOORPLAN_TCL = flow/qr_engine/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/gre_top/macro_place.tcl
export PRE_GLOBAL_PLACE_TCL = flow/gre_top/stages.tcl
export POST_GLOBAL_PLACE_TCL = flow/gre_top/post_global_place.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL = flow/gre_top/pdn.tcl
# Pins are placed by plan, so the flow skips its own pin placer
export FOOTPRINT_TCL = flow/gre_top/pins.tcl

# Placement
export PLACE_DENSITY = 0.50
# Dense patches opened before the placement stage's legalization
export PRE_DETAIL_PLACE_TCL = flow/gre_top/pre_detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing: signals to M7, M8 and M9 carry the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/gre_top/long_nets.tcl

# Clock tree and repair
export PRE_CTS_TCL = flow/gre_top/pre_cts.tcl
# Repeaters on the long branches every 250 um at most, leaf clusters of 60 um
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
	-distance_between_buffers 250 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/gre_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 0
export PRE_FINAL_REPORT_TCL = flow/gre_top/pre_final_report.tcl
