export DESIGN_NAME = fse_engine
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW_DIR = $(PROJECT_DIR)/flow/fse_engine
SHARED_FLOW_DIR = $(PROJECT_DIR)/flow/scripts

export SKIP_REPORT_METRICS = 1

# synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/fse_pkg.sv \
                       $(PROJECT_DIR)/rtl/fse_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/fse_value_bank.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/fse_engine*.sv $(PROJECT_DIR)/rtl/fse_lane*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/fse_engine.sdc
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =

# timing corners from the floorplan on
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: 54% of the first synthesis's cells and banks in the core, which is inset from the
# west, east and north die edges so that no rail end becomes a pin, and from the south edge so
# that no strap meets a port
export DIE_AREA = 0 0 189.216 97.47
export CORE_AREA = 0.27 0.54 188.946 97.2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SHARED_FLOW_DIR)/check_grid.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SHARED_FLOW_DIR)/connect_supplies.tcl

# clock tree: strong LVT buffers, no balancing against the clock gates, which the POST_CTS_TCL
# hook clocks at one planned arrival, then leaf groups aligned and timing repaired
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(SHARED_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
