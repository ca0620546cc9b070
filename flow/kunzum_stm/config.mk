# Kunzum-STM top
export DESIGN_NAME = kunzum_stm
export DESIGN_NICKNAME = kunzum_stm
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW = $(TOP_ROOT)/flow/kunzum_stm
TOP_PORT_VIEWS ?= $(TOP_ROOT)/build/stm_port/views
TOP_VERILOG ?= $(error TOP_VERILOG comes from flow/kunzum_stm/rules.mk)

# Macros: the partition by its own views, the SRAMs from the platform
TOP_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(TOP_SRAM_LEF) $(TOP_PORT_VIEWS)/stm_port.lef
export ADDITIONAL_LIBS = $(TOP_SRAM_LIB) $(TOP_PORT_VIEWS)/stm_port_slow.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_PORT_VIEWS)/stm_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_PORT_VIEWS)/stm_port_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(TOP_ROOT)/constraints/kunzum_stm.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export SYNTH_HIER_SEPARATOR = /
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export TOP_SRAM_ARRANGEMENT ?= row
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
# The optimizer after legalization breaks the rows beside the SRAMs, which start off the site grid
# because the macro is no whole number of sites wide
export ENABLE_DPO = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Static drop estimate, per partition until its own run gives a figure
export TOP_PORT_POWER_MW ?= 30
