include = ["signoff/ldpc_decoder.limits.toml", "signoff/ldpc_decoder.func.toml", "signoff/ldpc_decoder.common.toml"]
design = "design.json"

# Build outputs
[files]
synth = "build/synth/ldpc_decoder.v"
def = "build/route/ldpc_decoder.def"
gds = "build/gds/ldpc_decoder.gds"

[power]
workload = "test=workload,interval_from=3,max_interval=864"
