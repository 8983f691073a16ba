# placement: scan stitch, pins, repair

export FTM_SCAN_CLOCKS      = clk clk clk clk clk clk clk ring_clk
# A synchroniser's first stage by name: first_stage (or stage_q[0]) in an instance whose name holds
# sync, or a register whose name ends in _meta. The stitch also finds them by what feeds them.
export FTM_SYNC_FIRST_STAGE = (^|\.)(u_[^.]*sync[^.]*\.(first_stage|stage_q\[0\])|[a-z0-9_]*_meta)(\[[0-9]+\])?(\$$|$$)
export FTM_ASYNC_PORTS      = rst_n ring_rst_n
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FTM_FLOW)/scan_stitch.tcl

export PRE_IO_PLACEMENT_TCL = $(FTM_FLOW)/pins.tcl
export PLACE_PINS_ARGS      = -exclude bottom:*

export POST_GLOBAL_PLACE_TCL  = $(FTM_FLOW)/global_place_post.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_RESIZE_TCL        = $(FTM_FLOW)/place_repair.tcl
export TNS_END_PERCENT        = 100
export FTM_PLACE_REPAIR_ITERATIONS = 5000

# Routed parasitics put 32 pins up to 23% over the 320 ps slew limit where repair had met it
# on estimates, so repair_design works to a margin.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 10
