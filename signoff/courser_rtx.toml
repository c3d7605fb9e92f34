# courser_rtx: sign-off configuration of the flat block

include = ["signoff/courser_rtx.limits.toml", "signoff/bumps.toml"]
design  = "design.json"

# Every tool's time-out is multiplied by five. The longest runs are the
# gate-level runs of the final netlist: test=seeds covers 149 us and
# test=timeout 133 us. This machine ran them at about 260 ns/s (575 s and
# 496 s in run r17), but a clean run on a slower machine of the same kind
# ran the final netlist at 73 ns/s, which puts test=seeds at about 2,040 s
# and test=timeout at about 1,820 s, past the 20-minute time-out of a run.
# Five gives 6,000 s, 2.9 times the slowest estimate; four (4,800 s, 2.35
# times) would leave too little for a slower share of the machine at the
# job count of the whole run (SIGNOFF_JOBS in the Makefile). The cause of
# the slower final netlist is in the run log, run r18.
patience = 5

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

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "constant_output"
names  = ["cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]",
          "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]",
          "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]",
          "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]",
          "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]",
          "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
          "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]", "hdr_data[91]",
          "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]",
          "hdr_data[154]", "hdr_data[155]", "hdr_data[156]", "hdr_data[157]", "hdr_data[158]", "hdr_data[159]",
          "hdr_data[163]", "hdr_data[164]", "hdr_data[165]", "hdr_data[166]", "hdr_data[167]", "hdr_data[168]", "hdr_data[169]", "hdr_data[170]", "hdr_data[171]", "hdr_data[172]", "hdr_data[173]", "hdr_data[174]", "hdr_data[175]", "hdr_data[176]", "hdr_data[177]", "hdr_data[178]", "hdr_data[179]", "hdr_data[180]", "hdr_data[181]", "hdr_data[182]", "hdr_data[183]", "hdr_data[184]", "hdr_data[185]", "hdr_data[186]", "hdr_data[187]", "hdr_data[188]", "hdr_data[189]", "hdr_data[190]", "hdr_data[191]", "hdr_data[192]", "hdr_data[193]", "hdr_data[194]", "hdr_data[195]", "hdr_data[196]", "hdr_data[197]", "hdr_data[198]", "hdr_data[199]", "hdr_data[200]", "hdr_data[201]", "hdr_data[202]", "hdr_data[203]", "hdr_data[204]", "hdr_data[205]", "hdr_data[206]", "hdr_data[207]", "hdr_data[208]", "hdr_data[209]", "hdr_data[210]", "hdr_data[211]", "hdr_data[212]", "hdr_data[213]", "hdr_data[214]", "hdr_data[215]", "hdr_data[216]", "hdr_data[217]", "hdr_data[218]", "hdr_data[219]", "hdr_data[220]", "hdr_data[221]", "hdr_data[222]", "hdr_data[223]", "hdr_data[224]", "hdr_data[225]", "hdr_data[226]", "hdr_data[227]", "hdr_data[228]", "hdr_data[229]", "hdr_data[230]", "hdr_data[231]", "hdr_data[232]", "hdr_data[233]", "hdr_data[234]", "hdr_data[235]", "hdr_data[236]", "hdr_data[237]", "hdr_data[238]", "hdr_data[239]", "hdr_data[240]", "hdr_data[241]", "hdr_data[242]", "hdr_data[243]", "hdr_data[244]", "hdr_data[245]", "hdr_data[246]", "hdr_data[247]", "hdr_data[248]", "hdr_data[249]", "hdr_data[250]", "hdr_data[251]", "hdr_data[252]", "hdr_data[253]", "hdr_data[254]", "hdr_data[255]"]
reason = "reserved fields of the completion and header words, driven to zero as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["ack_data[29]", "ack_data[30]", "ack_data[31]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[50]", "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]", "req_data[154]", "req_data[155]", "req_data[156]", "req_data[157]", "req_data[158]", "req_data[159]", "req_data[165]", "req_data[166]", "req_data[167]", "req_data[168]", "req_data[169]", "req_data[170]", "req_data[171]", "req_data[172]", "req_data[173]", "req_data[174]", "req_data[175]", "req_data[176]", "req_data[177]", "req_data[178]", "req_data[179]", "req_data[180]", "req_data[181]", "req_data[182]", "req_data[183]", "req_data[184]", "req_data[185]", "req_data[186]", "req_data[187]", "req_data[188]", "req_data[189]", "req_data[190]", "req_data[191]"]
reason = "reserved fields of the request and acknowledgment words, which the interface says are ignored, and the AHB address bits outside the word-aligned 256-byte register map, the low bit of HTRANS and the top byte of HWDATA, which no register holds"

# ======================================================================
# Committed views
# ======================================================================

# The bump feed points are generated by the grid stage (make bumps).
[[rebuilt]]
committed = "signoff/bumps.toml"
built     = "build/flow/bumps.toml"
