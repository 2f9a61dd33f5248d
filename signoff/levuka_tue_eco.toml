# ----------------------------------------------------------------------------
# levuka_tue_eco.toml: sign-off of the ECO release on the updated kit
# ----------------------------------------------------------------------------

include = ["signoff/levuka_tue.limits.toml", "signoff/levuka_tue.common.toml"]

[files]
synth = "build/flow/1_synth_bus.v"
odb   = "build/flow/7_final.odb"
gds   = "build/flow/7_final.gds"

# ---------------------------------------------------------------- updated kit
[[corner]]
name = "SS"
lib  = ["build/kit/lib/NLDM/*_SS_*"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit/lib/NLDM/*_TT_*"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit/lib/NLDM/*_FF_*"]
rcx  = "build/kit/rcx_patterns.rules"

# ---------------------------------------------------------------- start
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO replaces banned cells and repairs timing on the frozen routed database, and moves no pin"
