// ----------------------------------------------------------------------------
// macro_stubs.v: SRAM, clock-gate and flop-cell black boxes for proofs
// ----------------------------------------------------------------------------

(* blackbox *)
module fakeram_256x128 (
    output [127:0] rd_out,
    input  [7:0]   addr_in,
    input          we_in,
    input  [127:0] wd_in,
    input          clk,
    input          ce_in
);
endmodule

(* blackbox *)
module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);
endmodule

(* blackbox *)
module fakeram7_64x21 (
    output [20:0] rd_out,
    input  [5:0]  addr_in,
    input         we_in,
    input  [20:0] wd_in,
    input         clk,
    input         ce_in
);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);
endmodule

(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_L (
    output QN,
    input  CLK,
    input  D,
    input  RESETN,
    input  SETN
);
endmodule
