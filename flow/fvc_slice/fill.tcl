# The platform adds decap cells of every flavour to the fill list. Decap
# placed after detailed routing can break spacing to the wires above it, so
# the rows are filled with plain filler cells.
set ::env(FILL_CELLS) "FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L"
