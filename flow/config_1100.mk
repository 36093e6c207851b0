include $(dir $(DESIGN_CONFIG))config.mk

# SPEED GRADE 1100 MHZ
# Release 1.2's settings with the grade's constraints and power grid.
export SDC_FILE = $(FLOW_DIR)/constraints/kaunas_rcb_1100.sdc
export PDN_TCL  = $(FLOW_DIR)/pdn_1100.tcl

# REPAIR MARGIN
# The grade's first tree (run g2) spread the clk arrivals over about 70 ps at
# SS, and paths that met by 5 ps with ideal clocks missed by up to 45 ps
# after it. Setup is repaired to 45 ps from placement on, which puts SLVT on
# the critical cones well inside the 28% share.
export SETUP_SLACK_MARGIN = 45

# CLOCK TREE
# Large clock gates are split before the tree is built. SLVT clock buffers
# shorten the insertion delay, and with it the 5% derate on the branches
# that a path does not share.
export PRE_CTS_TCL  = $(FLOW_DIR)/clock_pre_1100.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
