# the engine's flow with its clock gates clocked at one planned arrival and the leaf groups aligned
# after legalization (fse_engine 17, clock tree and global route only)
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/tree_study/level_clock_tree.tcl
