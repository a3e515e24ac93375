# The platform adds decap cells of every flavour to the fill list. Decap
# placed after detailed routing can break spacing to the wires above it, so
# the rows are filled with plain filler cells. The filler placer wants one
# for each threshold flavour that the rows hold.
set ::env(FILL_CELLS) {}
foreach flavour {L R SL} {
    lappend ::env(FILL_CELLS) FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
