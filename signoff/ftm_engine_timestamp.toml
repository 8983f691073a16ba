# Release 1.4: release 1.3's routed block with the timestamp mend, by functional ECO.
# The design and bench are the patched copy that make builds from eco/clipping.patch and then
# eco/timestamp.patch.
include = ["signoff/ftm_engine.limits.toml", "signoff/power_sources.toml"]
design = "build/timestamp/design.json"
patience = 4

[vars]
build = "build/timestamp"
base = "build/clipping"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
except = []
reason = "the mend goes into release 1.3's routed block, whose cells, ports and outline stay where they are"

# The ECO's own bounds, from the size of the change (floorplan document, Functional ECO of
# release 1.4)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 460

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 1400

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
reason = "scan flops are swapped in after synthesis and stitched after global placement, the ECOs' registers by the ECOs; the RTL declares the scan ports and ties scan_out low"

# Scan ports in the functional mode, as in releases 1.2 and 1.3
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

# Crossings between clk and ring_clk, as in release 1.3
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

# Hand-off views of release 1.4, written by make timestamp-views from the ECO's final database
[[rebuilt]]
committed = "views/timestamp/ftm_engine.lef"
built = "$build/views/ftm_engine.lef"

[[rebuilt]]
committed = "views/timestamp/ftm_engine_*.lib"
built = "$build/views/ftm_engine_*.lib"
