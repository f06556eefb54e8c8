# GLOBAL ROUTE
# The platform's capacity adjustment of 0.25 holds on M2 to M6, and clocks
# route on M4 and above.

# DETAILED ROUTE
export OR_SEED = 1

# FILL AND GDS
# Every row is filled with filler cells, since the deck reads empty sites as
# gaps in the wells. The SRAMs have no drawn view, so the GDS leaves them as
# empty cells.
export GDS_ALLOW_EMPTY = fakeram_256x128
