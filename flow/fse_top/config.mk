export DESIGN_NAME = fse_top
export DESIGN_NICKNAME = fse_top
export PLATFORM = asap7

export SKIP_REPORT_METRICS = 1

TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# engine views, written by top.mk under the build
ENGINE_VIEWS ?= $(WORK_HOME)/engine

# synthesis, with the engine a hardened block known by its views
ENGINE_FILES = $(wildcard $(PROJECT_ROOT)/rtl/fse_engine*.sv $(PROJECT_ROOT)/rtl/fse_lane*.sv \
                          $(PROJECT_ROOT)/rtl/fse_value_bank.sv)
export VERILOG_FILES ?= $(filter-out $(ENGINE_FILES),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/fse_top.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=

# hardened engine and fault-list banks
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/fse_engine.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/fse_engine_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(ENGINE_VIEWS)/fse_engine_slow.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(ENGINE_VIEWS)/fse_engine_fast.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# floorplan, with DIE_AREA and CORE_AREA as the L that outline.tcl sizes from the engine
TOP_OUTLINE ?= $(WORK_HOME)/outline.mk
include $(TOP_OUTLINE)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/check_grid.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.54
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/arm_registers.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# clock tree: the builder clocks the top's own flops, while clock_tree.tcl gives the engines trunks
# of their own and delays the top's tree to the engines' sinks
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 15 ps and slew and capacitance to 80% of their limits, since the routed top of
# fse_top 06 lost up to 20 ps of hold at the scan_in ports and left 38 pins over the slew limit
# against the estimates of global routing.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Timing repair keeps every buffer: it had taken out the port buffers of two scan inputs and a scan
# output, which sign-off requires at every port.
export SKIP_BUFFER_REMOVAL = 1

# layout of the routed engine after its timing ECO
ENGINE_GDS ?= $(PROJECT_ROOT)/build/fse_engine/results/asap7/fse_engine/eco/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)

# global route
# obstruction edges carried to the global router's GCell boundaries, and its grid checked after
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_check.tcl
# The vertical channel west of u_engine_2 and u_engine_3 carries their buses, about 400 routes
# across it against about 23 usable tracks a GCell column after derating; with the slivers
# blocked the router left one overflow there after 30 rip-up passes and none after 60 (fse_top 15).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
