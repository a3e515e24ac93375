# write_sdc leaves out the timing derates, so each timing stage after the
# floorplan reads the flow's own constraints again.
read_sdc $::env(FVC_SDC)
