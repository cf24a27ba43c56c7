[[mode]]
name = "func"
sdc = ["constraints/scc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scc_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, stitched after placement and regrouped by clock leaf after the tree"

[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n", "presetn"]
modes = ["func"]
reason = "each raw reset enters a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["regs.request"]
reason = "APB request level carried into clk"

[[crossing]]
scheme = "synchroniser"
from = ["regs.acknowledge"]
reason = "acknowledge level carried back into pclk"

[[crossing]]
scheme = "qualified"
from = ["regs.hold_*"]
reason = "index, write flag and data are held by the APB side from the rise of the request until the acknowledge returns, and used in clk only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["regs.read_data*"]
reason = "read data is loaded in clk before the acknowledge rises and taken into pclk only after the acknowledge has passed its synchronizer"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "fixed AXI4 burst attributes: 32-byte INCR bursts of at most four beats that start on a sector boundary"

[[allow]]
what = "unread_input"
names = ["xbar_req_addr[0]", "xbar_req_addr[1]", "xbar_req_addr[2]", "xbar_req_addr[3]", "xbar_req_addr[4]", "xbar_req_addr[5]", "xbar_req_addr[6]",
         "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
         "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the byte and sector bits of a request address are carried by the sector mask, and no register has a writable bit above bit 4"
