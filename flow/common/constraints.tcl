# write_sdc leaves out the timing derates, so each timing stage after the
# floorplan reads the flow's own constraints again, with the flow's repair
# rules after them.
read_sdc $::env(FVC_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc
