# own checks on the placed database

[[fault]]
name = "slvt_over_limit"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/slvt_swap.tcl"
command = "make check-vt"
says = "FAIL check_vt: SLVT share"
needs = ["build/rdu/results/asap7/rdu/base/3_place.odb"]

[[fault]]
name = "ingress_pin_on_south_edge"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/pin_on_south_edge.tcl"
command = "make check-floorplan"
says = "in_valid is on south, planned north"
needs = ["build/rdu/results/asap7/rdu/base/3_place.odb"]

[[fault]]
name = "macro_mirrored"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/macro_mirrored.tcl"
command = "make check-floorplan"
says = "orientation MX"
needs = ["build/rdu/results/asap7/rdu/base/3_place.odb"]

[[fault]]
name = "flop_without_scan"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/plain_flop.tcl"
command = "make check-floorplan"
says = "such as fault_plain_flop"
needs = ["build/rdu/results/asap7/rdu/base/3_place.odb"]

[[fault]]
name = "chain_across_clocks"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/chain_across_clocks.tcl"
command = "make check-floorplan"
says = "has flops of clk and clk_axi"
needs = ["build/rdu/results/asap7/rdu/base/3_place.odb"]

# own check on the final netlist
[[fault]]
name = "swapped_scan_inputs"
build = "make scan-break SCAN_BROKEN=build/rdu/results/asap7/rdu/eco/6_final.v"
command = "make scan-sim"
says = "SCAN SHIFT FAIL"
needs = ["build/rdu/results/asap7/rdu/eco/6_final.v", "build/rdu/results/asap7/rdu/base/scan_chains.txt"]

# own check on the rtl
[[fault]]
name = "credit_without_reset"
patch = "tests/faults/credit_without_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# own tests in the bench
[[fault]]
name = "unaligned_as_unmapped"
patch = "tests/faults/unaligned_as_unmapped.patch"
command = "make bench"
says = "FAIL test=unaligned"

[[fault]]
name = "counter_clear_late"
patch = "tests/faults/clear_late.patch"
command = "make bench"
says = "FAIL test=meeting"
