# ----------------------------------------------------------------------------
# levuka_tue_r12.toml: sign-off of release 1.2 on the updated kit
# ----------------------------------------------------------------------------

include = ["signoff/levuka_tue_lp.limits.toml", "signoff/levuka_tue.common.toml"]
design  = "designs/levuka_tue_r12.json"

# The database is a variable, so that the power of a placed or routed stage
# can be read while the level is built (-D database=...).
[vars]
database = "build/r12/flow/6_final"

[files]
synth = "build/r12/flow/1_synth_bus.v"
odb   = "$database.odb"
gds   = "$database.gds"

# ---------------------------------------------------------------- updated kit
# The level is synthesized on the updated kit, so no netlist holds a banned
# cell and no extra library is read.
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

# ---------------------------------------------------------------- views
[[rebuilt]]
committed = "views/levuka_tue_r12/*.lef"
built     = "build/views/levuka_tue_r12/*.lef"

[[rebuilt]]
committed = "views/levuka_tue_r12/*.lib"
built     = "build/views/levuka_tue_r12/*.lib"

[[rebuilt]]
committed = "views/levuka_tue_r12/*.sdc"
built     = "build/views/levuka_tue_r12/*.sdc"

[[rebuilt]]
committed = "views/levuka_tue_r12/levuka_tue_r12_scan_chains.txt"
built     = "build/views/levuka_tue_r12/levuka_tue_r12_scan_chains.txt"

[[rebuilt]]
committed = "views/levuka_tue_r12/levuka_tue_r12_north_pins.csv"
built     = "build/views/levuka_tue_r12/levuka_tue_r12_north_pins.csv"
