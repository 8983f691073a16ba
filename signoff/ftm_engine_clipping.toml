# Release 1.3: release 1.2's routed block with the estimate clipping flag, by functional ECO.
# The design and bench are the patched copy that make builds from eco/clipping.patch.
include = ["signoff/ftm_engine.limits.toml", "signoff/power_sources.toml"]
design = "build/clipping/design.json"
patience = 4

[vars]
build = "build/clipping"
base = "build/ftm_engine"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The excepted cells are the gates of the two ring entries' old bit-9 read logic, which drive
# nothing once the entries take the new read multiplexer, and which the ECO removes.
[frozen]
start = "$base/final.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
except = ["_083231_", "_083232_", "_083233_", "_083234_", "_083235_", "_083236_", "_083237_", "_083238_", "_083239_", "_083344_", "_083345_"]
reason = "the flag goes into release 1.2's routed block, whose cells, ports and outline stay where they are; the excepted gates are the ring entries' old bit-9 read logic, removed because it drives nothing after the change"

# The ECO's own bounds, from the size of the change (floorplan document, Functional ECO of
# release 1.3)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 303

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 936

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
reason = "scan flops are swapped in after synthesis and stitched after global placement, the ECO's registers by the ECO; the RTL declares the scan ports and ties scan_out low"

# Scan ports in the functional mode, as in release 1.2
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

# Crossings between clk and ring_clk, as in release 1.2. The status payload's new bit 9 is one
# more register of u_status_crossing.ring_last_flags.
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

# Hand-off views of release 1.3, written by make clipping-views from the ECO's final database
[[rebuilt]]
committed = "views/clipping/ftm_engine.lef"
built = "$build/views/ftm_engine.lef"

[[rebuilt]]
committed = "views/clipping/ftm_engine_*.lib"
built = "$build/views/ftm_engine_*.lib"
