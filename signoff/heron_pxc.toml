# ============================================================================
# heron_pxc.toml
# Sign-off configuration of the Heron-PXC top level
# ============================================================================

include = ["signoff/heron_pxc.limits.toml", "signoff/heron_pxc.bumps.toml"]
design  = "designs/heron_pxc.json"

[files]
synth = "build/heron_pxc/synth.v"
odb   = "build/heron_pxc/final.odb"
gds   = "build/heron_pxc/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/heron_pxc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/heron_pxc.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The specification budgets the functional ports. Scan ports carry nothing
# in functional mode, so the outside takes only a tenth of the period there
# and the slices' chains can cross the strip to the north pins. Every port
# takes 40% of the 10 ns shift period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["d2h_req_nt"]
reason = "the interface sends every D2H request with nt at 0"

[[allow]]
what   = "constant_output"
names  = ["d2h_req_opcode[0]", "d2h_req_opcode[2]", "d2h_req_opcode[4]"]
reason = "the only D2H requests are RdOwn (0x02) and DirtyEvict (0x0A), whose codes have these bits clear"

[[allow]]
what   = "constant_output"
names  = ["d2h_rsp_opcode[4]"]
reason = "the only D2H responses are RspIHitI (0x04) and RspIFwdM (0x0F)"

[[allow]]
what   = "constant_output"
names  = ["d2h_req_cqid[7]", "d2h_req_cqid[8]", "d2h_req_cqid[9]", "d2h_req_cqid[10]", "d2h_req_cqid[11]"]
reason = "the block numbers its D2H requests with CQIDs 0 to 55 in the 12-bit field"

[[allow]]
what   = "unread_input"
names  = ["eng0_req_addr[0]", "eng0_req_addr[1]", "eng0_req_addr[2]", "eng1_req_addr[0]", "eng1_req_addr[1]", "eng1_req_addr[2]"]
reason = "operations act on aligned 64-bit words, so the interface ignores the byte offset"

[[allow]]
what   = "unread_input"
names  = ["h2d_rsp_rsppre"]
reason = "the interface ignores rsppre"

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the widest writable field is ERR_INJECT[8:0], and no register takes bits 31 to 9"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.core_ack_q_reg", "u_csr.request_q_reg"]
reason = "request and acknowledge of the register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_csr_n"]
to     = ["u_csr_reset.stage_q[*]_reg"]
reason = "the register port's reset is released through its own synchronizer on clk_csr"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage_q[*]_reg", "u_eng0_reset.stage_q[*]_reg", "u_eng1_reset.stage_q[*]_reg", "u_link_reset.stage_q[*]_reg", "u_csr_core_reset.stage_q[*]_reg"]
reason = "the core reset is released through one synchronizer for the core and one for each port group, and through one on clk_csr that clears the register acknowledge synchronizer and holds off the acknowledge while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.payload_wdata_q[*]_reg", "u_csr.payload_addr_q[*]_reg", "u_csr.payload_write_q_reg"]
reason = "address, write flag and data are held across the crossing and taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.core_rdata_q[*]_reg"]
to     = ["csr_rdata[*]_reg"]
reason = "read data is held across the crossing and taken when the synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from   = ["u_slice*.wb_kind[1]"]
to     = ["u_evict_rows.merge_kind_q[1]_reg"]
reason = "bit 1 of the writeback kind is constant 0 in the slice, so the slice's timing view gives that pin no clocked arc"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan swaps every flop but the synchronizers for an SDFH scan flop, and placement stitches the chains in place of the RTL's tied scan outputs"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "heron_slice_lineop"
text   = ["default: begin"]
reason = "the snoop phase register is reset to idle and only ever loaded with one of its six named codes, so the two spare codes of the case never occur"

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------- hardened slice
[[macro]]
name = "heron_slice"
lef  = "build/heron_slice/heron_slice.lef"
gds  = "build/heron_slice/final.gds"
lib  = { slow = "build/heron_slice/heron_slice_SS.lib", typical = "build/heron_slice/heron_slice_TT.lib", fast = "build/heron_slice/heron_slice_FF.lib" }

# ---------------------------------------------------------------- simulation
[sim]
models = ["tb/models/ICG_ASAP7_75t.sv"]
