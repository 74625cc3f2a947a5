include = ["signoff/ort.limits.toml"]
design = "design.json"
name = "ort-$workload"

# The main run takes its power from the steady state of the bench's flood
# run. The variant with -D workload=mbist -D window=mbist_march takes it from
# the March phase of the MBIST run, in which every macro is clocked on every
# cycle, with the same limits. The layout may be judged in another build
# folder with -D build=FOLDER.
[vars]
workload = "workload"
window = "flood"
build = "build/ort"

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
synth = "$build/synth/ort.v"
def = "$build/final/ort.def"
gds = "$build/final/ort.gds"

[power]
workload = "test=$workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# Generated by scripts/bump_sources.py from the final DEF (die 235.386 x 147.15 um).
# Points 2 um apart along each M9 strap under a bump's 16 um pad, on the bump's own net.
[power.sources]
VDD = [
    ["M9", 17.469, 18.000],
    ["M9", 17.469, 20.000],
    ["M9", 17.469, 22.000],
    ["M9", 17.469, 24.000],
    ["M9", 17.469, 26.000],
    ["M9", 17.469, 28.000],
    ["M9", 17.469, 30.000],
    ["M9", 17.469, 32.000],
    ["M9", 23.438, 18.000],
    ["M9", 23.438, 20.000],
    ["M9", 23.438, 22.000],
    ["M9", 23.438, 24.000],
    ["M9", 23.438, 26.000],
    ["M9", 23.438, 28.000],
    ["M9", 23.438, 30.000],
    ["M9", 23.438, 32.000],
    ["M9", 29.688, 18.000],
    ["M9", 29.688, 20.000],
    ["M9", 29.688, 22.000],
    ["M9", 29.688, 24.000],
    ["M9", 29.688, 26.000],
    ["M9", 29.688, 28.000],
    ["M9", 29.688, 30.000],
    ["M9", 29.688, 32.000],
    ["M9", 117.469, 18.000],
    ["M9", 117.469, 20.000],
    ["M9", 117.469, 22.000],
    ["M9", 117.469, 24.000],
    ["M9", 117.469, 26.000],
    ["M9", 117.469, 28.000],
    ["M9", 117.469, 30.000],
    ["M9", 117.469, 32.000],
    ["M9", 123.438, 18.000],
    ["M9", 123.438, 20.000],
    ["M9", 123.438, 22.000],
    ["M9", 123.438, 24.000],
    ["M9", 123.438, 26.000],
    ["M9", 123.438, 28.000],
    ["M9", 123.438, 30.000],
    ["M9", 123.438, 32.000],
    ["M9", 129.688, 18.000],
    ["M9", 129.688, 20.000],
    ["M9", 129.688, 22.000],
    ["M9", 129.688, 24.000],
    ["M9", 129.688, 26.000],
    ["M9", 129.688, 28.000],
    ["M9", 129.688, 30.000],
    ["M9", 129.688, 32.000],
    ["M9", 217.469, 18.000],
    ["M9", 217.469, 20.000],
    ["M9", 217.469, 22.000],
    ["M9", 217.469, 24.000],
    ["M9", 217.469, 26.000],
    ["M9", 217.469, 28.000],
    ["M9", 217.469, 30.000],
    ["M9", 217.469, 32.000],
    ["M9", 223.438, 18.000],
    ["M9", 223.438, 20.000],
    ["M9", 223.438, 22.000],
    ["M9", 223.438, 24.000],
    ["M9", 223.438, 26.000],
    ["M9", 223.438, 28.000],
    ["M9", 223.438, 30.000],
    ["M9", 223.438, 32.000],
    ["M9", 229.688, 18.000],
    ["M9", 229.688, 20.000],
    ["M9", 229.688, 22.000],
    ["M9", 229.688, 24.000],
    ["M9", 229.688, 26.000],
    ["M9", 229.688, 28.000],
    ["M9", 229.688, 30.000],
    ["M9", 229.688, 32.000],
    ["M9", 67.469, 68.000],
    ["M9", 67.469, 70.000],
    ["M9", 67.469, 72.000],
    ["M9", 67.469, 74.000],
    ["M9", 67.469, 76.000],
    ["M9", 67.469, 78.000],
    ["M9", 67.469, 80.000],
    ["M9", 67.469, 82.000],
    ["M9", 73.438, 68.000],
    ["M9", 73.438, 70.000],
    ["M9", 73.438, 72.000],
    ["M9", 73.438, 74.000],
    ["M9", 73.438, 76.000],
    ["M9", 73.438, 78.000],
    ["M9", 73.438, 80.000],
    ["M9", 73.438, 82.000],
    ["M9", 79.688, 68.000],
    ["M9", 79.688, 70.000],
    ["M9", 79.688, 72.000],
    ["M9", 79.688, 74.000],
    ["M9", 79.688, 76.000],
    ["M9", 79.688, 78.000],
    ["M9", 79.688, 80.000],
    ["M9", 79.688, 82.000],
    ["M9", 167.469, 68.000],
    ["M9", 167.469, 70.000],
    ["M9", 167.469, 72.000],
    ["M9", 167.469, 74.000],
    ["M9", 167.469, 76.000],
    ["M9", 167.469, 78.000],
    ["M9", 167.469, 80.000],
    ["M9", 167.469, 82.000],
    ["M9", 173.438, 68.000],
    ["M9", 173.438, 70.000],
    ["M9", 173.438, 72.000],
    ["M9", 173.438, 74.000],
    ["M9", 173.438, 76.000],
    ["M9", 173.438, 78.000],
    ["M9", 173.438, 80.000],
    ["M9", 173.438, 82.000],
    ["M9", 179.688, 68.000],
    ["M9", 179.688, 70.000],
    ["M9", 179.688, 72.000],
    ["M9", 179.688, 74.000],
    ["M9", 179.688, 76.000],
    ["M9", 179.688, 78.000],
    ["M9", 179.688, 80.000],
    ["M9", 179.688, 82.000],
    ["M9", 17.469, 118.000],
    ["M9", 17.469, 120.000],
    ["M9", 17.469, 122.000],
    ["M9", 17.469, 124.000],
    ["M9", 17.469, 126.000],
    ["M9", 17.469, 128.000],
    ["M9", 17.469, 130.000],
    ["M9", 17.469, 132.000],
    ["M9", 23.438, 118.000],
    ["M9", 23.438, 120.000],
    ["M9", 23.438, 122.000],
    ["M9", 23.438, 124.000],
    ["M9", 23.438, 126.000],
    ["M9", 23.438, 128.000],
    ["M9", 23.438, 130.000],
    ["M9", 23.438, 132.000],
    ["M9", 29.688, 118.000],
    ["M9", 29.688, 120.000],
    ["M9", 29.688, 122.000],
    ["M9", 29.688, 124.000],
    ["M9", 29.688, 126.000],
    ["M9", 29.688, 128.000],
    ["M9", 29.688, 130.000],
    ["M9", 29.688, 132.000],
    ["M9", 117.469, 118.000],
    ["M9", 117.469, 120.000],
    ["M9", 117.469, 122.000],
    ["M9", 117.469, 124.000],
    ["M9", 117.469, 126.000],
    ["M9", 117.469, 128.000],
    ["M9", 117.469, 130.000],
    ["M9", 117.469, 132.000],
    ["M9", 123.438, 118.000],
    ["M9", 123.438, 120.000],
    ["M9", 123.438, 122.000],
    ["M9", 123.438, 124.000],
    ["M9", 123.438, 126.000],
    ["M9", 123.438, 128.000],
    ["M9", 123.438, 130.000],
    ["M9", 123.438, 132.000],
    ["M9", 129.688, 118.000],
    ["M9", 129.688, 120.000],
    ["M9", 129.688, 122.000],
    ["M9", 129.688, 124.000],
    ["M9", 129.688, 126.000],
    ["M9", 129.688, 128.000],
    ["M9", 129.688, 130.000],
    ["M9", 129.688, 132.000],
    ["M9", 217.469, 118.000],
    ["M9", 217.469, 120.000],
    ["M9", 217.469, 122.000],
    ["M9", 217.469, 124.000],
    ["M9", 217.469, 126.000],
    ["M9", 217.469, 128.000],
    ["M9", 217.469, 130.000],
    ["M9", 217.469, 132.000],
    ["M9", 223.438, 118.000],
    ["M9", 223.438, 120.000],
    ["M9", 223.438, 122.000],
    ["M9", 223.438, 124.000],
    ["M9", 223.438, 126.000],
    ["M9", 223.438, 128.000],
    ["M9", 223.438, 130.000],
    ["M9", 223.438, 132.000],
    ["M9", 229.688, 118.000],
    ["M9", 229.688, 120.000],
    ["M9", 229.688, 122.000],
    ["M9", 229.688, 124.000],
    ["M9", 229.688, 126.000],
    ["M9", 229.688, 128.000],
    ["M9", 229.688, 130.000],
    ["M9", 229.688, 132.000],
]
VSS = [
    ["M9", 70.313, 18.000],
    ["M9", 70.313, 20.000],
    ["M9", 70.313, 22.000],
    ["M9", 70.313, 24.000],
    ["M9", 70.313, 26.000],
    ["M9", 70.313, 28.000],
    ["M9", 70.313, 30.000],
    ["M9", 70.313, 32.000],
    ["M9", 76.563, 18.000],
    ["M9", 76.563, 20.000],
    ["M9", 76.563, 22.000],
    ["M9", 76.563, 24.000],
    ["M9", 76.563, 26.000],
    ["M9", 76.563, 28.000],
    ["M9", 76.563, 30.000],
    ["M9", 76.563, 32.000],
    ["M9", 82.531, 18.000],
    ["M9", 82.531, 20.000],
    ["M9", 82.531, 22.000],
    ["M9", 82.531, 24.000],
    ["M9", 82.531, 26.000],
    ["M9", 82.531, 28.000],
    ["M9", 82.531, 30.000],
    ["M9", 82.531, 32.000],
    ["M9", 170.313, 18.000],
    ["M9", 170.313, 20.000],
    ["M9", 170.313, 22.000],
    ["M9", 170.313, 24.000],
    ["M9", 170.313, 26.000],
    ["M9", 170.313, 28.000],
    ["M9", 170.313, 30.000],
    ["M9", 170.313, 32.000],
    ["M9", 176.563, 18.000],
    ["M9", 176.563, 20.000],
    ["M9", 176.563, 22.000],
    ["M9", 176.563, 24.000],
    ["M9", 176.563, 26.000],
    ["M9", 176.563, 28.000],
    ["M9", 176.563, 30.000],
    ["M9", 176.563, 32.000],
    ["M9", 182.531, 18.000],
    ["M9", 182.531, 20.000],
    ["M9", 182.531, 22.000],
    ["M9", 182.531, 24.000],
    ["M9", 182.531, 26.000],
    ["M9", 182.531, 28.000],
    ["M9", 182.531, 30.000],
    ["M9", 182.531, 32.000],
    ["M9", 20.313, 68.000],
    ["M9", 20.313, 70.000],
    ["M9", 20.313, 72.000],
    ["M9", 20.313, 74.000],
    ["M9", 20.313, 76.000],
    ["M9", 20.313, 78.000],
    ["M9", 20.313, 80.000],
    ["M9", 20.313, 82.000],
    ["M9", 26.563, 68.000],
    ["M9", 26.563, 70.000],
    ["M9", 26.563, 72.000],
    ["M9", 26.563, 74.000],
    ["M9", 26.563, 76.000],
    ["M9", 26.563, 78.000],
    ["M9", 26.563, 80.000],
    ["M9", 26.563, 82.000],
    ["M9", 32.532, 68.000],
    ["M9", 32.532, 70.000],
    ["M9", 32.532, 72.000],
    ["M9", 32.532, 74.000],
    ["M9", 32.532, 76.000],
    ["M9", 32.532, 78.000],
    ["M9", 32.532, 80.000],
    ["M9", 32.532, 82.000],
    ["M9", 120.313, 68.000],
    ["M9", 120.313, 70.000],
    ["M9", 120.313, 72.000],
    ["M9", 120.313, 74.000],
    ["M9", 120.313, 76.000],
    ["M9", 120.313, 78.000],
    ["M9", 120.313, 80.000],
    ["M9", 120.313, 82.000],
    ["M9", 126.563, 68.000],
    ["M9", 126.563, 70.000],
    ["M9", 126.563, 72.000],
    ["M9", 126.563, 74.000],
    ["M9", 126.563, 76.000],
    ["M9", 126.563, 78.000],
    ["M9", 126.563, 80.000],
    ["M9", 126.563, 82.000],
    ["M9", 132.531, 68.000],
    ["M9", 132.531, 70.000],
    ["M9", 132.531, 72.000],
    ["M9", 132.531, 74.000],
    ["M9", 132.531, 76.000],
    ["M9", 132.531, 78.000],
    ["M9", 132.531, 80.000],
    ["M9", 132.531, 82.000],
    ["M9", 220.313, 68.000],
    ["M9", 220.313, 70.000],
    ["M9", 220.313, 72.000],
    ["M9", 220.313, 74.000],
    ["M9", 220.313, 76.000],
    ["M9", 220.313, 78.000],
    ["M9", 220.313, 80.000],
    ["M9", 220.313, 82.000],
    ["M9", 226.563, 68.000],
    ["M9", 226.563, 70.000],
    ["M9", 226.563, 72.000],
    ["M9", 226.563, 74.000],
    ["M9", 226.563, 76.000],
    ["M9", 226.563, 78.000],
    ["M9", 226.563, 80.000],
    ["M9", 226.563, 82.000],
    ["M9", 232.531, 68.000],
    ["M9", 232.531, 70.000],
    ["M9", 232.531, 72.000],
    ["M9", 232.531, 74.000],
    ["M9", 232.531, 76.000],
    ["M9", 232.531, 78.000],
    ["M9", 232.531, 80.000],
    ["M9", 232.531, 82.000],
    ["M9", 70.313, 118.000],
    ["M9", 70.313, 120.000],
    ["M9", 70.313, 122.000],
    ["M9", 70.313, 124.000],
    ["M9", 70.313, 126.000],
    ["M9", 70.313, 128.000],
    ["M9", 70.313, 130.000],
    ["M9", 70.313, 132.000],
    ["M9", 76.563, 118.000],
    ["M9", 76.563, 120.000],
    ["M9", 76.563, 122.000],
    ["M9", 76.563, 124.000],
    ["M9", 76.563, 126.000],
    ["M9", 76.563, 128.000],
    ["M9", 76.563, 130.000],
    ["M9", 76.563, 132.000],
    ["M9", 82.531, 118.000],
    ["M9", 82.531, 120.000],
    ["M9", 82.531, 122.000],
    ["M9", 82.531, 124.000],
    ["M9", 82.531, 126.000],
    ["M9", 82.531, 128.000],
    ["M9", 82.531, 130.000],
    ["M9", 82.531, 132.000],
    ["M9", 170.313, 118.000],
    ["M9", 170.313, 120.000],
    ["M9", 170.313, 122.000],
    ["M9", 170.313, 124.000],
    ["M9", 170.313, 126.000],
    ["M9", 170.313, 128.000],
    ["M9", 170.313, 130.000],
    ["M9", 170.313, 132.000],
    ["M9", 176.563, 118.000],
    ["M9", 176.563, 120.000],
    ["M9", 176.563, 122.000],
    ["M9", 176.563, 124.000],
    ["M9", 176.563, 126.000],
    ["M9", 176.563, 128.000],
    ["M9", 176.563, 130.000],
    ["M9", 176.563, 132.000],
    ["M9", 182.531, 118.000],
    ["M9", 182.531, 120.000],
    ["M9", 182.531, 122.000],
    ["M9", 182.531, 124.000],
    ["M9", 182.531, 126.000],
    ["M9", 182.531, 128.000],
    ["M9", 182.531, 130.000],
    ["M9", 182.531, 132.000],
]
