# qr_engine partition, ASAP7

export DESIGN_NAME     = qr_engine
export DESIGN_NICKNAME = qr_engine
export PLATFORM        = asap7
# Thread count: the Makefile passes QR_ENGINE_CORES (12 for the layout runs, 8 in CI)
export NUM_CORES      ?= 8

QR_ENGINE_FLOW = flow/qr_engine

# Synthesis
export VERILOG_FILES = rtl/cg_icg.sv rtl/sram_64x28.sv \
                       rtl/qr_rsqrt_table.sv rtl/qr_log2_table.sv \
                       rtl/qr_norm.sv rtl/qr_rate.sv rtl/qr_lane.sv \
                       rtl/qr_seq.sv rtl/qr_loader.sv rtl/qr_engine.sv
# The rebudgeted constraint set (Partition port budgets), which sign-off and
# the views read too; qr_engine_func_first.sdc keeps the first budgets that
# the first routed partition was built with
export SDC_FILE           = constraints/qr_engine_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Slow corner for mapping; the platform defaults to the fast one.
export CORNER = WC

# LVT gives the flops and clock buffers, SLVT serves critical paths. RVT is
# loaded only for the clock gate that cg_icg instantiates and for the port
# drivers of the constraints; it is kept off the mapper by DONT_USE_CELLS,
# which the Makefile passes on make's command line.
export ASAP7_USE_VT = LVT SLVT RVT

# The stock adder map (FAx1, HAxp5) gives slow ripple adders at this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA       ?= 0

# Keep every unit as its own module, so cells are counted per unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The reciprocal square-root and log2 tables are constant ROMs of up to
# 256 x 35 bits, which map to logic rather than storage.
export SYNTH_MEMORY_MAX_BITS = 9000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

export POST_SYNTH_TCL = $(QR_ENGINE_FLOW)/unit_cells.tcl

# Timing corners
# The SRAM has one typical view, used at both corners with a 10% derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Read only when the typical view is written
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline follows from the first routed partition: its cells and SRAMs,
# 9,910 um2 once routed, fill 54% of an 88.56 x 206.82 um core (first
# outline 103.248 um wide: 46.8%). Widths are multiples of 0.432 um
# (site and M5 track), heights of 2.16 um (row and M4 track). The core stands
# one M5 pitch and one row inside the die, because pdngen makes a supply pin
# of every rail that touches the die's edge.
export QR_ENGINE_UTILIZATION = 54
export DIE_AREA  = 0 0 89.424 207.36
export CORE_AREA = 0.432 0.27 88.992 207.09

export MACRO_PLACEMENT_TCL = $(QR_ENGINE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(QR_ENGINE_FLOW)/scan_swap.tcl
export PDN_TCL             = $(QR_ENGINE_FLOW)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL   = $(QR_ENGINE_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(QR_ENGINE_FLOW)/scan_stitch.tcl
export PLACE_DENSITY          = 0.62

# Routing layers: signals stay on M2 to M5, the top owns M6 and above.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# Clock tree and repair
# The tree's own repair is skipped: the constraints are read again once the
# tree is built, so port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(QR_ENGINE_FLOW)/post_cts.tcl
export QR_ENGINE_SDC          = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15
export TNS_END_PERCENT        = 100
export PRE_CTS_TCL            = $(QR_ENGINE_FLOW)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
