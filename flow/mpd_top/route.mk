# GLOBAL ROUTE
# Routed nets came out up to 8% over the slew limit and 2 ps short of setup
# against the estimates of global route, so the repairs there keep margins.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl

# FILL AND GDS
# Every row is filled, since the deck reads empty sites as gaps in the wells.
# The slices' GDS replaces their abstracts. Their SRAMs have no drawn view,
# so the GDS leaves those as empty cells.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128
