CHILDREN ?= 32

export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = CHILDREN $(CHILDREN)
export ABC_CLOCK_PERIOD_IN_PS = 941

# abc maps the whole design in one pass with the delay-driven script, which
# the flow files under area, and adders go through it with the rest; this
# left far less negative slack at placement than the stock two passes
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
