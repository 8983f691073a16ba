# clock tree

export PRE_CTS_TCL            = $(FTM_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(FTM_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 10

# How far each SRAM is clocked ahead of its input registers at the fast corner (ps): the macro's
# 50 ps of hold with the 10% derate, and the 8 ps uncertainty. Derived in the floorplan document,
# under SRAM clock offset.
export FTM_SRAM_CLOCK_OFFSET  = 63
