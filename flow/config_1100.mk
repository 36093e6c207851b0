include $(dir $(DESIGN_CONFIG))config.mk

# SPEED GRADE 1100 MHZ
# Release 1.2's settings with the grade's constraints and power grid.
export SDC_FILE = $(FLOW_DIR)/constraints/kaunas_rcb_1100.sdc
export PDN_TCL  = $(FLOW_DIR)/pdn_1100.tcl

# CLOCK TREE
# Large clock gates are split before the tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_pre_1100.tcl
