// ============================================================================
// fft_butterfly.sv : radix-2 delay-feedback butterfly stage
// ============================================================================

module fft_butterfly
  import fft_pkg::*;
#(
  parameter int STAGE    = 0,
  parameter int IN_BITS  = input_bits(STAGE),
  parameter int OUT_BITS = stage_bits(STAGE)
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        in_valid,
  input  logic                        in_live,
  input  logic [9:0]                  in_index,
  input  logic signed [IN_BITS-1:0]   in_re,
  input  logic signed [IN_BITS-1:0]   in_im,

  output logic                        out_valid,
  output logic                        out_live,
  output logic [9:0]                  out_index,
  output logic signed [OUT_BITS-1:0]  out_re,
  output logic signed [OUT_BITS-1:0]  out_im
);

  localparam int  SPAN    = span(STAGE);
  localparam int  LATENCY = butterfly_latency(STAGE);
  localparam int  ABITS   = (SPAN > 1) ? $clog2(SPAN) : 1;
  localparam int  LINE    = (IN_BITS > OUT_BITS) ? IN_BITS : OUT_BITS;
  localparam int  WORD    = 2 * LINE;
  localparam bit  HALVE   = SHIFTS[STAGE];
  localparam bit  BF2II   = (STAGE % 2) == 1;

  // --------------------------------------------------------------------------
  // Token pipeline
  // --------------------------------------------------------------------------

  // The butterfly works on the token LATENCY - 1 cycles after it enters,
  // when the delay line word for its slot has been read.
  logic                        work_valid;
  logic                        work_live;
  logic [9:0]                  work_index;
  logic signed [IN_BITS-1:0]   work_re, work_im;
  logic [WORD-1:0]             stored;
  logic [WORD-1:0]             feedback;

  if (LATENCY == 1) begin : direct
    assign work_valid = in_valid;
    assign work_live  = in_live;
    assign work_index = in_index;
    assign work_re    = in_re;
    assign work_im    = in_im;
  end else begin : staged
    localparam int DEPTH = LATENCY - 1;
    logic [DEPTH-1:0]           valid_pipe;
    logic [DEPTH-1:0]           live_pipe;
    logic [DEPTH-1:0][9:0]      index_pipe;
    logic [DEPTH-1:0][2*IN_BITS-1:0] data_pipe;

    always_ff @(posedge clk) begin
      valid_pipe[0] <= in_valid && !rst;
      live_pipe[0]  <= in_live;
      index_pipe[0] <= in_index;
      data_pipe[0]  <= {in_re, in_im};
      for (int k = 1; k < DEPTH; k++) begin
        valid_pipe[k] <= valid_pipe[k-1] && !rst;
        live_pipe[k]  <= live_pipe[k-1];
        index_pipe[k] <= index_pipe[k-1];
        data_pipe[k]  <= data_pipe[k-1];
      end
    end

    assign work_valid = valid_pipe[DEPTH-1];
    assign work_live  = live_pipe[DEPTH-1];
    assign work_index = index_pipe[DEPTH-1];
    assign {work_re, work_im} = data_pipe[DEPTH-1];
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  if (SPAN >= 128) begin : block_line
    (* ram_style = "block" *) logic [WORD-1:0] line [SPAN];
    logic [WORD-1:0] read_word;
    logic [WORD-1:0] write_word;
    logic [ABITS-1:0] write_address;
    logic            write_enable;

    always_ff @(posedge clk) begin
      read_word <= line[in_index[ABITS-1:0]];
      stored    <= read_word;
    end

    // Write one cycle after the butterfly, from flops. The address comes
    // round again only SPAN samples later, so the late write is safe.
    always_ff @(posedge clk) begin
      write_enable  <= work_valid && !rst;
      write_address <= work_index[ABITS-1:0];
      write_word    <= feedback;
      if (write_enable) line[write_address] <= write_word;
    end

  end else if (SPAN >= 8) begin : lut_line
    (* ram_style = "distributed" *) logic [WORD-1:0] line [SPAN];
    logic [WORD-1:0] write_word;
    logic [ABITS-1:0] write_address;
    logic            write_enable;

    always_ff @(posedge clk) begin
      stored <= line[in_index[ABITS-1:0]];
    end

    always_ff @(posedge clk) begin
      write_enable  <= work_valid && !rst;
      write_address <= work_index[ABITS-1:0];
      write_word    <= feedback;
      if (write_enable) line[write_address] <= write_word;
    end

  end else begin : flop_line
    logic [SPAN-1:0][WORD-1:0] line;

    assign stored = line[SPAN-1];

    always_ff @(posedge clk) begin
      if (work_valid) begin
        for (int k = SPAN - 1; k > 0; k--) line[k] <= line[k-1];
        line[0] <= feedback;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  // Stages 0 and 1 cannot overflow. Stage 0 outputs lie in -2^16 to 2^16 - 1
  // and stage 1 outputs in -2^17 to 2^17 - 1, so their saturation is left out,
  // as it is where the result is one bit wider than its operands.
  localparam bit SATURATE = STAGE >= 2 && OUT_BITS <= IN_BITS;

  logic                        second;
  logic                        rotate;
  logic signed [LINE-1:0]      first_re, first_im;
  logic signed [IN_BITS-1:0]   operand_re, operand_im;
  logic signed [OUT_BITS-1:0]  sum_re, sum_im, diff_re, diff_im;

  assign second = work_index[9-STAGE];
  assign {first_re, first_im} = stored;

  // The -j on the second half of each difference block swaps the operand parts
  // and turns the imaginary sum into a difference.
  if (BF2II) begin : trivial
    assign rotate = !work_index[10-STAGE];
  end else begin : plain
    assign rotate = 1'b0;
  end

  assign operand_re = rotate ? work_im : work_re;
  assign operand_im = rotate ? work_re : work_im;

  fft_adder #(.IN_BITS(IN_BITS), .OUT_BITS(OUT_BITS), .HALVE(HALVE), .SATURATE(SATURATE))
    add_sum_re (.a (IN_BITS'(first_re)), .b (operand_re), .subtract (1'b0), .y (sum_re));
  fft_adder #(.IN_BITS(IN_BITS), .OUT_BITS(OUT_BITS), .HALVE(HALVE), .SATURATE(SATURATE))
    add_diff_re (.a (IN_BITS'(first_re)), .b (operand_re), .subtract (1'b1), .y (diff_re));
  fft_adder #(.IN_BITS(IN_BITS), .OUT_BITS(OUT_BITS), .HALVE(HALVE), .SATURATE(SATURATE))
    add_sum_im (.a (IN_BITS'(first_im)), .b (operand_im), .subtract (rotate), .y (sum_im));
  fft_adder #(.IN_BITS(IN_BITS), .OUT_BITS(OUT_BITS), .HALVE(HALVE), .SATURATE(SATURATE))
    add_diff_im (.a (IN_BITS'(first_im)), .b (operand_im), .subtract (!rotate), .y (diff_im));

  assign feedback = second ? {LINE'(diff_re), LINE'(diff_im)}
                           : {LINE'(work_re), LINE'(work_im)};

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_valid <= work_valid && !rst;
    out_live  <= work_live;
    out_index <= work_index;
    if (second) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else begin
      out_re <= OUT_BITS'(first_re);
      out_im <= OUT_BITS'(first_im);
    end
  end

endmodule
