`timescale 1ns / 1ps

// every scan flop gets 100 ps from clock to output. the kit's models switch in
// zero time, and a flop early on the zero-delay clock tree could otherwise
// overwrite the next stage before that stage sees the same edge.

module scan_shift_SDFHx1 (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module scan_shift_SDFHx2 (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx2_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module scan_shift_SDFHx3 (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx3_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module scan_shift_SDFHx4 (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx4_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

// the buffer macro plays no part in shifting, so its read data is left unknown
module fakeregfile_128x64 (
  output [63:0] rdata_out,
  input  [6:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [63:0] wdata_in,
  input  [6:0]  waddr_in,
  input         wen_in,
  input         wclk,
  input  [63:0] wmask_in
);
  assign rdata_out = 64'bx;
endmodule
