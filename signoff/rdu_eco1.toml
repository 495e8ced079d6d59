include = ["signoff/rdu_eco1.limits.toml", "signoff/rdu.common.toml"]
design = "eco/rdu_eco1.design.json"

[files]
synth = "build/rdu_eco1/results/asap7/rdu/base/1_2_yosys.v"
odb = "build/rdu_eco1/results/asap7/rdu/eco/6_final.odb"
gds = "build/rdu_eco1/results/asap7/rdu/eco/6_final.gds"

# the patched source is laid out again, and the block keeps release 1.3's interface
[frozen]
start = "build/rdu/results/asap7/rdu/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# slack targets of the eco stage, in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# workload power at TT
[[goal]]
figure = "power_mw"
max = 87.5
