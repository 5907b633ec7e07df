# Lira-IMC on OpenROAD-flow-scripts, ASAP7: design, corners and synthesis
# Paths are relative to the repository root, where flow/Makefile runs the flow.

export DESIGN_NAME     = lira_imc
export DESIGN_NICKNAME = lira_imc
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE       = constraints/func.sdc

# The flow drops SDC_FILE after synthesis; hooks that read the constraints
# again (after the scan swap, after the clock tree) take them from here.
export FUNC_SDC_FILE = constraints/func.sdc

# The flow leaves scan_en and test_mode free in the func SDC, so that repair
# also sees the shift paths (sign-off holds them by case analysis per mode).
export SCAN_ENABLE_FREE = 1

export NUM_CORES ?= 4
export TMPDIR     = /tmp

# Synthesis
# Synthesis maps for the slow corner at the core clock. LVT comes first, so
# flops and clock buffers are LVT, and repair may swap critical cells to SLVT.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Macros: views are typical only, so the same Liberty stands in both corners
MACRO_NAMES  = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_LIBS   = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Timing corners for repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Routing layers: signals on M2 to M7, supply straps on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Layer parasitics of every estimate, fitted to route 8's extraction in place
# of the platform's setRC.tcl (see the file and runs/correlation-8.rst)
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl

# Later stages
include flow/floorplan.mk flow/place.mk
