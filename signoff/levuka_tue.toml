# ----------------------------------------------------------------------------
# levuka_tue.toml: sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/levuka_tue.limits.toml", "signoff/levuka_tue.common.toml"]

[files]
synth = "build/flow/1_synth_bus.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"
