include = ["signoff/rdu.limits.toml", "signoff/rdu.faults.toml"]
design = "design.json"
related_clocks = [["clk", "clk_axi"]]
patience = 4

[files]
synth = "build/rdu/results/asap7/rdu/base/1_2_yosys.v"
odb = "build/rdu/results/asap7/rdu/base/6_final.odb"
gds = "build/rdu/results/asap7/rdu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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
