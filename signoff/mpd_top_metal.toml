include = ["signoff/mpd_top.limits.toml", "signoff/mpd_top_power.toml"]
name = "mpd_top_metal"
design = "build/metal/design.json"

[vars]
slice_views = "build/mpd_slice/views"

[files]
synth = "build/metal/synth.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

# FROZEN
# The revision starts from the base's routed top as make rebuilds it from the
# frozen RTL and scripts, and changes only metal and vias: spare cells are
# reconnected, none is added, moved or resized, and fill stays as it is.
[frozen]
start = "build/mpd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# CELLS
[[goal]]
figure = "metal_cells"
value = "cells_added + cells_moved + cells_removed + cells_resized"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mpd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpd_top_shift.sdc"]

# PORTS
# The locked budgets bind in func. Shift keeps them for the functional ports,
# the chains get the tester's fifth of the shift period at each end, and every
# port has the locked driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "rp_ready"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sr_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mpd_slice"
lef = "$slice_views/mpd_slice.lef"
gds = "build/mpd_slice/final.gds"
lib = { slow = "$slice_views/mpd_slice_slow.lib", typical = "$slice_views/mpd_slice_typical.lib", fast = "$slice_views/mpd_slice_fast.lib" }
# The slice's whole run, rather than the latest of its partial runs.
report = "build/signoff/mpd_slice/report.json"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "fe_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized once in u_reset_ctrl"

[[crossing]]
scheme = "other"
from = ["rst_n", "fe_rst_n"]
modes = ["shift"]
reason = "the tester holds both reset pins released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_fe_sync.stage2$*", "u_reset_ctrl.fe_ack$*"]
to = ["u_reset_ctrl.u_pin_to_core.stage1$*", "u_reset_ctrl.u_ack_to_core.stage1$*"]
reason = "ingest restart handshake: the released front-end pin and the front-end acknowledge enter the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.hold$*"]
to = ["u_reset_ctrl.u_hold_to_fe.stage1$*"]
reason = "ingest restart handshake: the core's hold request enters the front-end domain"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "held by the tester in each mode, at 0 in func and at 1 in shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are swapped and stitched by location after synthesis"
