# ----------------------------------------------------------------------------
# levuka_tue.common.toml: modes, macros, scan and crossings of every level
# ----------------------------------------------------------------------------

patience = 4

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "bits 63:58 of a completion word are zero by the interface definition"

[[allow]]
what   = "unread_input"
names  = ["in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]",
          "in_data[249]", "in_data[250]", "in_data[251]", "in_data[252]", "in_data[253]"]
reason = "bits 125:121 of each ingest record slot are reserved and ignored"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by its own two-flop synchronizer; rst_core_n also clears the first stage of the register port's acknowledge synchronizer, whose input is low when the clear is released"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_port.request", "reg_bank.acknowledge"]
reason = "four-phase register handshake, request and acknowledge each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["reg_port.request_write", "reg_port.request_address", "reg_port.request_data"]
reason = "the core captures them when its synchronized request rises; the port loads them only with a new request, while it is idle, and holds them until the next one, so they are stable while the request is high"

[[crossing]]
scheme = "qualified"
from   = ["reg_bank.read_data"]
to     = ["reg_port.reg_rdata"]
reason = "held stable while the acknowledge is high; the port loads it when its synchronized acknowledge rises"
