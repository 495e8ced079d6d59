source $::env(RDU_FLOW)/columns.tcl

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# data slices over and under their columns
for {set column 0} {$column < 8} {incr column} {
  lassign [column_span $column] left right
  set bits {}
  for {set bit [expr {64 * $column}]} {$bit < 64 * $column + 64} {incr bit} {
    lappend bits $bit
  }
  set_io_pin_constraint -region top:$left-$right -group -order \
    -pin_names [lmap bit $bits { string cat in_data\[ $bit \] }]
  set_io_pin_constraint -region bottom:$left-$right -group -order \
    -pin_names [lmap bit $bits { string cat out_data\[ $bit \] }]
}

# header and handshake at the middle of each edge, over the control
lassign [control_span] left right
set_io_pin_constraint -region top:$left-$right -pin_names [port_names {in_valid in_ready in_header[*]}]
set_io_pin_constraint -region bottom:$left-$right -pin_names [port_names {out_valid out_ready out_header[*]}]

# register interface, clocks, resets and test on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [port_names {axi_* clk clk_axi rst_n rst_axi_n scan_en test_mode scan_in[*] scan_out[*]}]
