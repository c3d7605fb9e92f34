# courser_rtx: sign-off configuration of the flat block

include = "signoff/courser_rtx.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/courser_rtx.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Macros, with the project's own behavioural models
# ======================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test mode holds the reset synchronizers released, so neither reset reaches a register, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.cmd_req"]
to     = ["u_csr.u_request_sync.first", "u_cmd_seen.first"]
reason = "the AHB command request enters the core domain through two-flop synchronizers, one in the configuration unit and one that opens its clock gate"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.cmd_ack", "u_csr.core_ready"]
to     = ["u_ahb.u_ack_sync.first", "u_ahb.u_ready_sync.first"]
reason = "acknowledge and core-ready return to the fabric domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.cmd_write", "u_ahb.word_addr", "u_ahb.cmd_wdata"]
reason = "the command is held while the synchronized request is high and is read only after it"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.rsp_rdata", "u_csr.rsp_error"]
reason = "read data and error are held while the synchronized acknowledge is high and are read only after it"

# ======================================================================
# Scan, added after synthesis
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so scan_out is tied low in the RTL"
