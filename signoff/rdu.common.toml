related_clocks = [["clk", "clk_axi"]]
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/rdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ports that the interface fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["out_header[4]", "out_header[5]", "out_header[6]", "out_header[7]", "out_header[8]", "out_header[9]",
  "out_header[42]", "out_header[43]", "out_header[44]", "out_header[45]", "out_header[46]", "out_header[47]", "out_header[48]", "out_header[49]", "out_header[50]", "out_header[51]", "out_header[52]", "out_header[53]", "out_header[54]", "out_header[55]", "out_header[56]", "out_header[57]", "out_header[58]", "out_header[59]", "out_header[60]", "out_header[61]", "out_header[62]", "out_header[63]"]
reason = "the output header carries zero in these fields, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]"]
reason = "the register file grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = ["in_header[12]", "in_header[13]", "in_header[14]", "in_header[15]",
  "in_header[32]", "in_header[33]", "in_header[34]", "in_header[35]", "in_header[36]", "in_header[37]", "in_header[38]", "in_header[39]",
  "in_header[42]", "in_header[43]", "in_header[44]", "in_header[45]", "in_header[46]", "in_header[47]", "in_header[48]", "in_header[49]", "in_header[50]", "in_header[51]", "in_header[52]", "in_header[53]", "in_header[54]", "in_header[55]", "in_header[56]", "in_header[57]", "in_header[58]", "in_header[59]", "in_header[60]", "in_header[61]", "in_header[62]", "in_header[63]"]
reason = "reserved fields of the input header, which the ingress ignores"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins, and each enters its own two-flop synchronizer in rdu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the tester drives both resets straight from the pins and holds them inactive"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, with their enable on scan_en, and the chains are stitched in placement"

# scan shift keeps the functional pins' budgets, which lie far inside its period
[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

# scan pins take half the core period in each mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4705]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4705]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
