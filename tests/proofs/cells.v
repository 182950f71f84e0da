// ============================================================================
// cells.v
// Empty macro, clock gate and tie cells for the proofs
// ============================================================================

(* blackbox *)
module fakeram_256x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule

(* blackbox *)
module ICGx5_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule

(* blackbox *)
module TIEHIx1_ASAP7_75t_R (
  output logic H
);
endmodule

(* blackbox *)
module TIELOx1_ASAP7_75t_R (
  output logic L
);
endmodule
