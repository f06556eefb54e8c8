# FILL AND GDS
# Every row is filled, since the deck reads empty sites as gaps in the wells.
# The slices' GDS replaces their abstracts. Their SRAMs have no drawn view,
# so the GDS leaves those as empty cells.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128
