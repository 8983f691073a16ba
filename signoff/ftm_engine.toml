include = "signoff/ftm_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ftm_engine/results/1_2_yosys.v"
odb = "build/ftm_engine/results/6_final.odb"
gds = "build/ftm_engine/results/6_final.gds"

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
reason = "scan flops are swapped in after synthesis and stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# Scan ports in the functional mode. The specification budgets them only in
# shift; in func the last flop of each chain still drives scan_out, so chains 0
# to 6 get the timestamp budgets on clk and chain 7 the ring's on ring_clk.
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
