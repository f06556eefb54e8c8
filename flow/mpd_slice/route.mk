# DETAILED ROUTE
export OR_SEED = 1

# GDS
# The SRAMs have no drawn view, so the merge leaves them as empty cells.
export GDS_ALLOW_EMPTY = fakeram_256x128
