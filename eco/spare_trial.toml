# Scratch configuration of the metal-only trial: one spare buffer wired in by metal alone, with
# fill kept and the route held to M4. It judges only the frozen layers and is never released.
include = ["signoff/ftm_engine.limits.toml"]
design = "build/clipping/design.json"

[vars]
build = "build/spares"

[files]
odb = "$build/trial/final.odb"

[frozen]
start = "$build/final.odb"
keep = ["base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only fix keeps every cell and fill in place, and a route held to M4 leaves the vias and metals above it alone"
