# Cells added by buffering, repair and the tree get their supply pins here.
global_connect
