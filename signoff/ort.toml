include = "signoff/ort.limits.toml"
design = "design.json"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# SRAMs, with our own models (the kit's ORs a write into the old word)
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q*"]
reason = "APB request level of the four-phase handshake, from pclk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write_q*", "u_apb.address_q*", "u_apb.wdata_q*"]
reason = "APB access fields, held while the request level is high and read in clk only once its synchronized copy is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_q*", "u_regs.in_reset_q*"]
reason = "APB acknowledge and core in-reset levels of the handshake, from clk into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*", "u_regs.error_q*"]
reason = "APB read data and error, held while the acknowledge is high and read in pclk only once its synchronized copy is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request*"]
reason = "MBIST start level from the TAP, from tck into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q*", "u_mbist.run*"]
reason = "MBIST done and running levels, from clk into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q*"]
reason = "MBIST fail bits, fixed while done is high and captured in tck only while the synchronized done is high"

# Resets. The synchronizers have no bypass, so the test modes see the same structure.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "core and APB resets, asserted asynchronously at the pins and sampled by two-flop synchronizers for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift", "mbist", "jtag"]
reason = "the reset synchronizers stay in the path with test_mode high, because they have no bypass"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asynchronous at the TAP's flops as IEEE 1149.1 asks. TMS is high while it is released, so the TAP stays in Test-Logic-Reset."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are added after the floorplan. The RTL ties scan_out low and leaves scan_in unread."

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes between clk and pclk flops"

[[allow]]
what = "unread_input"
names = [
    "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]",
    "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]",
    "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]",
    "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[64]",
    "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]",
    "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]",
    "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]",
    "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]",
    "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]",
    "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]",
    "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]",
    "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]",
    "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]",
    "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]",
    "req_data[125]", "req_data[126]", "req_data[127]",
]
reason = "request descriptor fields that the tracker does not keep, which the interface specification has it ignore"

[[allow]]
what = "unread_input"
names = [
    "rsp_data[108]", "rsp_data[109]", "rsp_data[110]", "rsp_data[111]", "rsp_data[112]", "rsp_data[113]",
    "rsp_data[114]", "rsp_data[115]", "rsp_data[116]", "rsp_data[117]", "rsp_data[118]", "rsp_data[119]",
    "rsp_data[120]", "rsp_data[121]", "rsp_data[122]", "rsp_data[123]", "rsp_data[124]", "rsp_data[125]",
    "rsp_data[126]", "rsp_data[127]", "rsp_data[128]", "rsp_data[129]", "rsp_data[130]", "rsp_data[131]",
    "rsp_data[132]", "rsp_data[133]", "rsp_data[134]", "rsp_data[135]", "rsp_data[136]", "rsp_data[137]",
    "rsp_data[138]", "rsp_data[139]", "rsp_data[140]", "rsp_data[141]", "rsp_data[142]", "rsp_data[143]",
    "rsp_data[144]", "rsp_data[145]", "rsp_data[146]", "rsp_data[147]", "rsp_data[148]", "rsp_data[149]",
    "rsp_data[150]", "rsp_data[151]", "rsp_data[152]", "rsp_data[153]", "rsp_data[154]", "rsp_data[155]",
    "rsp_data[156]", "rsp_data[157]", "rsp_data[158]", "rsp_data[159]",
]
reason = "response header bits that the tracker does not use, which the interface specification has it ignore"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB takes word addresses only, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
    "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no register keeps write data above bit 15, and a write clears a counter whatever its data"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode gates nothing yet, because the reset synchronizers have no bypass and scan needs no mode bit. It stays a port for the chip's test controller."

[files]
synth = "build/ort/synth/ort.v"
def = "build/ort/final/ort.def"
gds = "build/ort/final/ort.gds"

[power]
workload = "test=workload"

# Generated by scripts/bump_sources.py from build/ort/place/ort.def (die 226.8 x 141.75 um).
# One point on each M9 strap under a bump's 16 um pad, on the bump's own net.
[power.sources]
VDD = [
    ["M9", 23.500, 25.000],
    ["M9", 123.500, 25.000],
    ["M9", 73.500, 75.000],
    ["M9", 173.500, 75.000],
    ["M9", 23.500, 125.000],
    ["M9", 123.500, 125.000],
]
VSS = [
    ["M9", 76.500, 25.000],
    ["M9", 176.500, 25.000],
    ["M9", 26.500, 75.000],
    ["M9", 126.500, 75.000],
    ["M9", 76.500, 125.000],
    ["M9", 176.500, 125.000],
]
