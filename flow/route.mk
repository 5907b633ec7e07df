# Clock tree, routing and finishing. The flow reads this file as its design
# configuration from the clock tree on, so that changes here leave the earlier
# stages' inputs unchanged.
include flow/config.mk

# Legalization
export PRE_RESIZE_TCL = flow/scripts/drop_blockages.tcl

# Clock tree
# Clock buffers come from the first Vt named (LVT). The SRAM clock pins are
# taken off the tree and fed from pin-channel buffers afterwards.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = flow/scripts/cts_pre.tcl

# Port budgets follow the tree, so the flow's own repair after the tree is
# replaced by ours, which reads the constraints again first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/cts_post.tcl

# Repair
# The kit SRAMs need about 50 ps of hold at every input, and sign-off times
# each corner alone, so hold is repaired with some margin.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
# Setup repair after the tree works on the worst fifth of the failing
# endpoints, to bound its run time.
export TNS_END_PERCENT    = 20
export SKIP_LAST_GASP     = 1

# Global and detailed routing
# Setup and hold are repaired again on global-route parasitics, ahead of
# detailed routing, since an ECO on the routed database costs another route.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_REPORT_METRICS     = 1

# Thirty rounds of congestion repair left 72 overflows in 45 minutes, in a
# few spots over the buffer macros. The detailed router takes those, so
# global routing stops after five rounds and keeps its result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL  = flow/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/grt_post.tcl
