# The shared scripts read the kit's views only, so the slice's Liberty is read
# before the script named in SCRIPT.
read_liberty $::env(SLICE_LIB)
source $::env(SCRIPT)
