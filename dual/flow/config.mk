# ORFS settings for synthesis of sse_engine_dual, the dual-stream derivative, with 1.0's settings

export DESIGN_NAME = sse_engine_dual
export DESIGN_NICKNAME = sse_engine
export PLATFORM = asap7

# The frozen top is replaced by its two-stream copy, which the derivative's tree adds to rtl/.
export VERILOG_FILES = $(filter-out %/rtl/sse_engine.sv,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# cells and corner
# The first Vt named gives the flops and the clock buffers. The stock corner is the fast one.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
