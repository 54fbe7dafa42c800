# ----------------------------------------------------------------------------
# frondelite_sf.common.toml : configuration shared by both speed grades
# ----------------------------------------------------------------------------
patience = 3

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- budgets the limits leave open
# The specification gives port budgets for the functional mode only. Scan
# ports and the shift mode get the same budgets as their edges, and half a
# shift cycle for the scan ports, which sit on the north edge.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "w_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "e_*"
modes     = ["shift"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name      = "csr_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = [
    "w_bisnp_hdr[0]", "w_bisnp_hdr[1]", "w_bisnp_hdr[2]", "w_bisnp_hdr[3]", "w_bisnp_hdr[4]", "w_bisnp_hdr[5]",
    "w_bisnp_hdr[76]", "w_bisnp_hdr[77]", "w_bisnp_hdr[78]", "w_bisnp_hdr[79]", "w_bisnp_hdr[80]", "w_bisnp_hdr[81]",
    "w_bisnp_hdr[82]", "w_bisnp_hdr[83]", "w_bisnp_hdr[84]", "w_bisnp_hdr[85]", "w_bisnp_hdr[86]", "w_bisnp_hdr[87]",
    "w_bisnp_hdr[88]", "w_bisnp_hdr[89]", "w_bisnp_hdr[90]", "w_bisnp_hdr[91]", "w_bisnp_hdr[92]", "w_bisnp_hdr[93]",
    "w_bisnp_hdr[94]", "w_bisnp_hdr[95]", "w_bisnp_hdr[96]", "w_bisnp_hdr[97]", "w_bisnp_hdr[98]", "w_bisnp_hdr[99]",
    "w_bisnp_hdr[100]", "w_bisnp_hdr[101]", "w_bisnp_hdr[102]", "w_bisnp_hdr[103]", "w_bisnp_hdr[104]", "w_bisnp_hdr[105]",
    "w_bisnp_hdr[106]", "w_bisnp_hdr[107]", "w_bisnp_hdr[108]", "w_bisnp_hdr[109]", "w_bisnp_hdr[110]", "w_bisnp_hdr[111]",
    "w_bisnp_hdr[112]", "w_bisnp_hdr[113]", "w_bisnp_hdr[114]", "w_bisnp_hdr[115]", "w_bisnp_hdr[116]", "w_bisnp_hdr[117]",
    "w_bisnp_hdr[118]", "w_bisnp_hdr[119]", "w_bisnp_hdr[120]", "w_bisnp_hdr[121]", "w_bisnp_hdr[122]", "w_bisnp_hdr[123]",
    "w_bisnp_hdr[124]", "w_bisnp_hdr[125]", "w_bisnp_hdr[126]", "w_bisnp_hdr[127]",
]
reason = "the BISnp opcode (BISnpInv), its meta field and bits 127:76 of the header are zero by the message format"

[[allow]]
what   = "unread_input"
names  = [
    "csr_addr[0]", "csr_addr[1]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
    "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
    "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "w_birsp_msg[28]", "w_birsp_msg[29]",
    "w_birsp_msg[30]", "w_birsp_msg[31]", "w_birsp_msg[32]", "w_birsp_msg[33]", "w_birsp_msg[34]", "w_birsp_msg[35]",
    "w_birsp_msg[36]", "w_birsp_msg[37]", "w_birsp_msg[38]", "w_birsp_msg[39]", "w_birsp_msg[40]", "w_birsp_msg[41]",
    "w_birsp_msg[42]", "w_birsp_msg[43]", "w_birsp_msg[44]", "w_birsp_msg[45]", "w_birsp_msg[46]", "w_birsp_msg[47]",
    "w_birsp_msg[48]", "w_birsp_msg[49]", "w_birsp_msg[50]", "w_birsp_msg[51]", "w_birsp_msg[52]", "w_birsp_msg[53]",
    "w_birsp_msg[54]", "w_birsp_msg[55]", "w_birsp_msg[56]", "w_birsp_msg[57]", "w_birsp_msg[58]", "w_birsp_msg[59]",
    "w_birsp_msg[60]", "w_birsp_msg[61]", "w_birsp_msg[62]", "w_birsp_msg[63]", "e_bireq_msg[0]", "e_bireq_msg[1]",
    "e_bireq_msg[46]", "e_bireq_msg[47]",
]
reason = "fields that the interface ignores: byte-address bits of the register port, write data above the widest register, BIRsp bits 63:28, and the slice and spare bits of the BI request"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.request_toggle", "u_csr.ack_toggle"]
reason = "request and acknowledge toggles of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.access_addr", "u_csr.access_wdata", "u_csr.access_write"]
reason = "held in reg_clk from the request toggle until the acknowledge returns, and used in core_clk only once the synchronized request toggle shows a new access"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.read_data"]
to     = ["u_csr.rdata_out"]
reason = "loaded in core_clk with the acknowledge toggle, and taken in reg_clk only once the synchronized toggle shows the access done"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "reg_rst_n"]
reason = "test_mode holds every synchronized reset inactive in shift, so the raw resets reach no register there"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "raw core reset, asserted asynchronously and released through a two-stage synchronizer in each clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["reg_rst_n"]
reason = "raw register-port reset, asserted asynchronously and released through a two-stage synchronizer in each clock"

# ---------------------------------------------------------------- extra benches
# Full east rate on exactly 12 credits per class, each returned as late as
# full rate allows (Frondelite-SF Specification, section 15.9)
[[extra_bench]]
top       = "fsf_credit_tb"
files     = ["tb/fsf_credit_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"
