# Release 1.4: release 1.3's routed block with spare cell groups for metal-only fixes. The function
# is release 1.3's, so the design, bench and synthesis netlist are its patched copy.
include = ["signoff/ftm_engine.limits.toml", "signoff/power_sources.toml"]
design = "build/clipping/design.json"
patience = 4

[vars]
build = "build/spares"
clipping = "build/clipping"

[files]
synth = "$clipping/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$clipping/final.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "the spares go into release 1.3's routed block, whose cells, ports and outline stay where they are"

# Bounds from the groups and the repair's delay cells (floorplan document, Spare cells)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1140

[[goal]]
figure = "nets_rerouted"
max = 600

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement, release 1.3's registers and the spare flops by their ECOs; the RTL declares the scan ports and ties scan_out low"

# Scan ports in the functional mode, as in release 1.3
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

# Crossings between clk and ring_clk, as in release 1.3. Spare flops take D from a tie cell and
# their own domain's clock, so they make no crossing.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset port enters its own domain through a two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.core_request", "u_config_crossing.ring_acknowledge", "u_status_crossing.core_request", "u_status_crossing.ring_acknowledge"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.snapshot_two_segments", "u_config_crossing.snapshot_two_chains", "u_config_crossing.snapshot_noise_factor", "u_config_crossing.snapshot_peak_factor", "u_config_crossing.snapshot_window_start"]
reason = "the ring domain's configuration snapshot, held from before the acknowledge until the request falls, is copied by the core only on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.ring_frame_count", "u_status_crossing.ring_last_flags", "u_status_crossing.ring_discard_count"]
reason = "the core's status payload, held while its request is high, is loaded by the ring domain only on the synchronised request"

# Hand-off views of release 1.4 and its spare map, written by make spares-views
[[rebuilt]]
committed = "views/spares/ftm_engine.lef"
built = "$build/views/ftm_engine.lef"

[[rebuilt]]
committed = "views/spares/ftm_engine_*.lib"
built = "$build/views/ftm_engine_*.lib"

[[rebuilt]]
committed = "views/spares/spare_map.csv"
built = "$build/views/spare_map.csv"
