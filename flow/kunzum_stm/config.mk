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
# SDC_FILE is gone after the clock tree stage, so the hooks read the constraints from here
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export SYNTH_HIER_SEPARATOR = /
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The outline holds the top's cells at 52% and stands at the requirements' 2:3 (width over height).
export TOP_UTILIZATION = 52
export TOP_ASPECT = 0.665
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
# The routed top of run kunzum_stm-7 held 1.37 times the synthesized cell area (3,006 to 4,116 um2
# with taps), which is what the outline sizes for
export TOP_GROWTH = 1.37
export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.60
# The optimizer after legalization breaks the rows beside the SRAMs, which start off the site grid
# because the macro is no whole number of sites wide
export ENABLE_DPO = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 8

# Repair
# Routed wires raised slew on the long configuration-copy nets past the 0.32 ns limit on 49 pins
# (run kunzum_stm-10), so repair_design aims 20% below it.
export SLEW_MARGIN = 20
# At 20 ps the hold margin took in 3,080 of the 4,560 scan hops at the fast corner, each of which
# then got a buffer; 10 ps leaves 294.
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Static drop estimate: each partition's power under the workload that sign-off's power analysis
# reads, 7.2 mW a copy (run stm_port-12)
export TOP_PORT_POWER_MW ?= 7.2

# Clock tree
# Clock nets route from M5 up, clear of the SRAM pins' M4, and the tree is estimated on M5.
export MIN_CLK_ROUTING_LAYER = M5
# The trees are SLVT throughout, to keep clk_atb, which comes through the divider, under its limit.
export TOP_CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export TOP_CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export TOP_CTS_PORT_BUFFER = BUFx24_ASAP7_75t_SL
export TOP_CTS_SIDE_BUFFER = BUFx8_ASAP7_75t_SL
export TOP_CTS_SCAN_BUFFER = BUFx4_ASAP7_75t_SL
export TOP_CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export TOP_CTS_MAX_DELAY_BUFFERS = 40
export TOP_CTS_LEAF_MARGIN = 45
export TOP_CTS_GATE_MARGIN = 6
export TOP_CTS_LEAF_REACH = 15
export TOP_CTS_CLUSTER_SIZE = 24
export TOP_CTS_CLUSTER_DIAMETER = 50
export TOP_CTS_FAB_LIMIT = 595
export TOP_CTS_ATB_LIMIT = 420
export TOP_CTS_ATB_WINDOW = 50
export TOP_SHIFT_SDC = $(TOP_ROOT)/constraints/kunzum_stm.shift.sdc
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_repair.tcl

# Final
# The M8 and M9 straps get the extraction rules' resistance, which the platform leaves out.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
# The partition's layout joins the GDS once its own final stage has written it; until then its cell stays
# empty, like the SRAMs', whose platform GDS has no layout.
TOP_PORT_GDS = $(TOP_ROOT)/build/stm_port/results/asap7/stm_port/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(TOP_PORT_GDS))
export GDS_ALLOW_EMPTY = fakeregfile.*$(if $(wildcard $(TOP_PORT_GDS)),,|stm_port)
