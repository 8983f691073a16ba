include = "signoff/ftm_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ftm_engine/results/1_2_yosys.v"
odb = "build/ftm_engine/results/6_final.odb"
gds = "build/ftm_engine/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement; the RTL declares the scan ports and ties scan_out low"
