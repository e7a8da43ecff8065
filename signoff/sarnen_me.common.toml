# Sarnen-ME sign-off settings shared by the design and its metal-fix drill

include = "signoff/sarnen_me.limits.toml"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/sarnen_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sarnen_me_shift.sdc"]

# macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# constant and unread ports
[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "above bit 16 only the ID register is read, and these bits are 0 in its value 0x534D_4501"

[[allow]]
what = "constant_output"
names = ["res_data[22]", "res_data[23]"]
reason = "the cost is at most SATD_BITS + 1 = 22 bits wide, so the top two bits of the 24-bit cost field are 0"

[[allow]]
what = "constant_output"
names = ["res_data[45]", "res_data[46]", "res_data[47]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "bits 63:45 of the result word are defined as 0"

[[allow]]
what = "unread_input"
names = ["win_data[122]", "win_data[123]", "win_data[124]", "win_data[125]", "win_data[126]", "win_data[127]"]
reason = "bits 127:122 of the window word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits 31:16 of LAMBDA and STATUS ignore writes, and ID is read-only"

[power]
workload = "test=workload"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_cfg_regs.ack"]
reason = "request and acknowledge of the four-phase configuration handshake, two stages each"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asserted asynchronously and released through two-stage reset synchronizers, rst_n into both domains"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.addr", "u_apb_bridge.write", "u_apb_bridge.wdata"]
reason = "held in pclk from the request until the acknowledge falls, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.rdata", "u_cfg_regs.resp_error"]
reason = "held in clk while the acknowledge is high, and taken in pclk only on the synchronized acknowledge"
