# LONG CLOCK NETS
# The tree builder hangs a leaf buffer of the row channel on a band net, 100 um away and 330 um of routed
# wire, whose slew then reached 0.63 ns at the slow corner. Cut to 60 um, the gated clock of the feedback
# registers at u_part3 still spanned 75 um with eight loads, at 74 ps against 60. Clock nets are cut to 40 um.
repair_clock_nets -max_wire_length 40
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built. The SDC is read again with the tree built, so that at_mean_arrival names its reference register, and
# setup and hold are repaired on that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE REPORT
report_clock_skew
report_worst_slack -max
report_worst_slack -min
