include = "signoff/ftm_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ftm_engine/results/1_2_yosys.v"
odb = "build/ftm_engine/results/6_final.odb"
gds = "build/ftm_engine/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
