# Release 1.8: the 1.3 GHz grade, release 1.7's function laid out again in release 1.6's outline and pins
include = ["signoff/ldpc_decoder_1g3.limits.toml", "signoff/ldpc_decoder_1g3.func.toml", "signoff/ldpc_decoder.common.toml"]
design = "grade/design.json"

# Build outputs
[files]
synth = "build/1g3/synth/ldpc_decoder.v"
def = "build/1g3/route/ldpc_decoder.def"
gds = "build/1g3/gds/ldpc_decoder.gds"

[power]
workload = "test=workload,interval_from=3,max_interval=864,cases=cases"
