SCAN_NETLIST ?= build/rdu/results/asap7/rdu/eco/6_final.v
SCAN_CHAINS ?= build/rdu/results/asap7/rdu/base/scan_chains.txt
SCAN_WORK ?= build/scan/sim
SCAN_TIMEOUT ?= 1800

.PHONY: scan-sim scan-break

scan-sim:
	tclsh scripts/scan_shift/run.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_WORK) $(SCAN_TIMEOUT)

# a copy of the netlist with two scan inputs swapped, on which scan-sim must
# fail; the sign-off fault writes it over the netlist in its own copy
SCAN_BROKEN ?= build/scan/broken/6_final.v

scan-break:
	tclsh scripts/scan_shift/swap_scan_inputs.tcl $(SCAN_NETLIST) $(SCAN_BROKEN)
