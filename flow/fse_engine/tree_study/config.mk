# the engine's flow with its clock gates at the tree's root (fse_engine 16, clock tree and global
# route only)
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/tree_study/clock_tree.tcl
