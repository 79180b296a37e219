# Barite-ME flow settings

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = barite_me
export DESIGN_NICKNAME = barite_me
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/sdc/barite_me.sdc
export MACROS = fakeram_256x64 fakeram7_128x64 fakeram_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Run repeatably on a fixed share of the machine
export NUM_CORES = 8
export SYNTH_REPEATABLE_BUILD = 1

# Synthesis
# The slow corner sets the mapping. LVT is named first, so flops and clock buffers are LVT, and SLVT is
# left to ABC for the critical paths only.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
# -nordff keeps every register where the RTL has it. Without it, memory_dff moves the registers in front of
# constant lookup tables (rank decoders, start positions) to the tables' outputs, where they have no
# partner in the RTL.
export SYNTH_ARGS = -noabc -nordff
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export DFF_LIB_FILE = $(WC_NLDM_DFF_LIB_FILE)

# Floorplan
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 1.6
# Scan, the clock tree and the hold buffers grow the cells by about 27% over synthesis (run R4: 16,474 um2 of
# standard cells after repair), so the core at 48% is sized for the grown design.
export CELL_AREA_GROWTH = 1.27
export CORE_MARGIN = 2.16
export WEST_BAND_FRACTION = 0.15
# The pixel channels take the macro pin wires in front of the middle and east pixel columns, and the bit
# memories keep a strip free of soft-placed logic in front of their pins (um).
export PIXEL_CHANNEL = 19
export BIT_PIN_STRIP = 5
export MACRO_HALO = 2
export ROW_MIN_WIDTH = 14

# Routing layers and corridors
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CORRIDOR_WIDTH = 4.096
export CORRIDOR_PITCH = 12.288

# Power grid
export BUMP_PITCH = 50
export BUMP_SIZE = 15

# Placement
export PLACE_DENSITY = 0.55
