# routing and final

export PRE_FINAL_REPORT_TCL = $(FTM_FLOW)/final_pre.tcl
export GDS_ALLOW_EMPTY      = fakeram.*
