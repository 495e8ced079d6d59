include = ["signoff/rdu.limits.toml", "signoff/rdu.common.toml", "signoff/rdu.faults.toml"]
design = "design.json"

[files]
synth = "build/rdu/results/asap7/rdu/base/1_2_yosys.v"
odb = "build/rdu/results/asap7/rdu/eco/6_final.odb"
gds = "build/rdu/results/asap7/rdu/eco/6_final.gds"
