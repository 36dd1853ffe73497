// ============================================================================
// fft_adder.sv : butterfly adder with halving or saturation
// ============================================================================

module fft_adder
  import fft_pkg::*;
#(
  parameter int IN_BITS  = DATA_BITS,
  parameter int OUT_BITS = DATA_BITS,
  parameter bit HALVE    = 1'b0,
  parameter bit SATURATE = 1'b1
) (
  input  logic signed [IN_BITS-1:0]  a,
  input  logic signed [IN_BITS-1:0]  b,
  input  logic                       subtract,
  output logic signed [OUT_BITS-1:0] y
);

  localparam logic signed [OUT_BITS-1:0] MAX = {1'b0, {(OUT_BITS-1){1'b1}}};
  localparam logic signed [OUT_BITS-1:0] MIN = {1'b1, {(OUT_BITS-1){1'b0}}};

  // A halving stage always feeds a carry of 1. It is the rounding constant of
  // a sum and the two's complement carry of a difference, so a sum rounds
  // half up, a difference rounds down, and one carry chain does both.
  logic signed [IN_BITS:0] operand;
  logic                    carry;
  // The top bit goes unread where the stage cannot overflow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [IN_BITS:0] wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign operand = subtract ? ~(IN_BITS+1)'(b) : (IN_BITS+1)'(b);
  assign carry   = HALVE || subtract;
  assign wide    = (IN_BITS+1)'(a) + operand + (IN_BITS+1)'(carry);

  if (HALVE) begin : halved
    assign y = OUT_BITS'(wide[IN_BITS:1]);
  end else if (SATURATE) begin : saturated
    localparam int TOP = IN_BITS + 2 - OUT_BITS;
    logic [TOP-1:0] upper;
    assign upper = wide[IN_BITS:OUT_BITS-1];
    assign y = (upper == '0 || upper == '1) ? wide[OUT_BITS-1:0]
             : wide[IN_BITS] ? MIN : MAX;
  end else begin : exact
    assign y = wide[OUT_BITS-1:0];
  end

endmodule
