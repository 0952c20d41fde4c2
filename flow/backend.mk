# Savonlinna-PTT back-end settings

# Clock tree
# The Liberty fanout limit of 8 binds the tree too, at the leaves and at the root
export CTS_CLUSTER_SIZE = 8
# Space the trunk buffers 400 um apart. At 100 um the 3 mm core_clk tree had 16 stages of
# lightly loaded buf_16 (40 ps slew) and 2.7 ns of insertion at the slow corner; at 200 um it
# had 14 and 2.07 to 2.21 ns, which put the falling-edge registers, behind the input pad's
# 1.25 ns falling delay, at up to 3.61 ns against the 3.5 ns target (runs/route_second.rst).
export CTS_BUF_DISTANCE = 400
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
# A clock gate clocks at most 16 registers, through the leaf buffers that the tree builder puts
# below it (flow/cts_gate_split.tcl). With 8 driven directly, the weak gate put its registers
# later still, up to 2.58 ns at the slow corner.
export GATE_MAX_SINKS = 16
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Rebuild the gate branch of the core_clk tree (flow/cts_gate_feed.tcl). After the first repair,
# a gate whose enable is left with less setup slack than this at the tree gets its clock back a
# stage later, against the 0.25 ns goal and the estimate's error.
export GATE_FEED_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.03
# Repair setup at the tree and at global routing to the 0.25 ns goal plus the estimate's error
# against sign-off's extraction
export SETUP_SLACK_MARGIN = 0.4

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# Repair antennas in the hook, with a margin on the ratio
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_report.tcl

# Finishing
# Extract with the kit's OpenRCX rules, as sign-off does. The platform's own rules file read the
# worst routed path of runs/route_second.rst 0.69 ns faster than sign-off's extraction did.
# The platform's config.mk sets RCX_RULES after this file, hence the override.
override export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Plain fill only: the decap cells break M1.b next to some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 0
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/finish_report.tcl
