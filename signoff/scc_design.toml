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
from = ["apb_reset_n"]
reason = "end of the APB reset carried into clk, where the register access waits for it"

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
reason = "index, write flag and data are held by the APB side from the rise of the request until the setup phase of the next access, a pclk cycle at least after the request falls, and used in clk while the synchronized request is up and in the first cycle after a core reset that ended with it up"

[[crossing]]
scheme = "qualified"
from = ["regs.read_data*"]
reason = "read data is loaded in clk once for each request, before the acknowledge rises, and taken into pclk only after the acknowledge has passed its synchronizer; the acknowledge is kept through a core reset, so the data is not loaded again while the request is up (checks read_once and read_steady)"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "fixed AXI4 burst attributes: 32-byte INCR bursts of at most four beats that start on a sector boundary"
