# SRAM CLOCK PINS OFF THE NET
# The tree builder puts the SRAMs on the macro tree with the slices, which
# would clock them well before their own registers. Their clock pins leave the
# net here, and post_cts.tcl gives each a twin of the nearest register leaf
# buffer (flow/common/post_cts.tcl), as in the slice. Hung on a leaf as it
# stood, a table's two 25 fF clock pins slowed the leaf of 18 bus registers to
# 67 ps of slew at TT and 50 ps behind the mean at FF (layout of top-07).
source $::env(FVC_FLOW)/common/pre_cts.tcl
