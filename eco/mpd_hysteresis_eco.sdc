# AREA
# The adder is built from kit cells, and the rest is small, so the logic is
# synthesized without a clock. Repair on the placed top then sizes and
# buffers it against the real wires and loads.
set_load 2 [all_outputs]
