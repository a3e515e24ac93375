# The stages after the clock tree read the flow's constraints afresh with the
# tree marked as built. The port delays then count from this layout's mean
# clock arrival, not from the register that was nearest the mean when the
# tree was built, which left input hold at FF 10.8 ps short after routing.
set ::clock_tree_built 1
source $::env(FVC_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc
