// ============================================================================
// fft1024.sv : 1,024-point radix-2^2 SDF FFT
// ============================================================================

module fft1024
  import fft_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_valid,
  output logic               out_first,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  // --------------------------------------------------------------------------
  // Window counter
  // --------------------------------------------------------------------------

  // in_first forces the slot index to zero, so a window that starts off
  // count resynchronises the counter and the cut window is marked dead.
  logic [9:0] count;
  logic [9:0] index;
  logic       current_good;
  logic       previous_good;
  logic       ended;
  logic       live;

  // Slots 0 to 1022 carry positions 1 to 1023 of the window before, and slot
  // 1023 carries position 0 of the window that it closes.
  always_comb begin
    index = in_first ? 10'd0 : count;
    ended = current_good && (count == 10'd0);
    if (index == 10'd0)
      live = ended;
    else if (index == 10'd1023)
      live = current_good;
    else
      live = previous_good;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= '0;
      current_good  <= 1'b0;
      previous_good <= 1'b0;
    end else if (in_valid) begin
      count <= index + 10'd1;
      if (index == 10'd0) begin
        previous_good <= ended;
        current_good  <= in_first;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage chain
  // --------------------------------------------------------------------------

  // Element i feeds butterfly i. Element 10 is the last butterfly output.
  // Elements are one bit wider than the data, for the output of stage 8.
  localparam int CHAIN_BITS = DATA_BITS + 1;

  logic [10:0]                 chain_valid;
  logic [10:0]                 chain_live;
  logic [10:0][9:0]            chain_index;
  logic [10:0][CHAIN_BITS-1:0] chain_re;
  logic [10:0][CHAIN_BITS-1:0] chain_im;

  always_ff @(posedge clk) begin
    chain_valid[0] <= in_valid && !rst;
    chain_live[0]  <= live;
    chain_index[0] <= index;
    chain_re[0]    <= CHAIN_BITS'(in_re);
    chain_im[0]    <= CHAIN_BITS'(in_im);
  end

  for (genvar stage = 0; stage < 10; stage++) begin : stages
    localparam int IN_BITS  = input_bits(stage);
    localparam int OUT_BITS = stage_bits(stage);

    logic                        bf_valid;
    logic                        bf_live;
    logic [9:0]                  bf_index;
    logic signed [OUT_BITS-1:0]  bf_re, bf_im;

    fft_butterfly #(.STAGE(stage)) butterfly (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (chain_valid[stage]),
      .in_live   (chain_live[stage]),
      .in_index  (chain_index[stage]),
      .in_re     (chain_re[stage][IN_BITS-1:0]),
      .in_im     (chain_im[stage][IN_BITS-1:0]),
      .out_valid (bf_valid),
      .out_live  (bf_live),
      .out_index (bf_index),
      .out_re    (bf_re),
      .out_im    (bf_im)
    );

    if (stage % 2 == 1 && stage < 9) begin : twiddle
      logic signed [DATA_BITS-1:0] rotated_re, rotated_im;

      fft_rotator #(
        .GROUP (stage / 2),
        .LEAD  (butterfly_latency(stage))
      ) rotator (
        .clk         (clk),
        .rst         (rst),
        .early_index (chain_index[stage][9-2*(stage/2):0]),
        .in_valid    (bf_valid),
        .in_live     (bf_live),
        .in_index    (bf_index),
        .in_re       (DATA_BITS'(bf_re)),
        .in_im       (DATA_BITS'(bf_im)),
        .out_valid   (chain_valid[stage+1]),
        .out_live    (chain_live[stage+1]),
        .out_index   (chain_index[stage+1]),
        .out_re      (rotated_re),
        .out_im      (rotated_im)
      );
      assign chain_re[stage+1] = CHAIN_BITS'(rotated_re);
      assign chain_im[stage+1] = CHAIN_BITS'(rotated_im);
    end else begin : through
      assign chain_valid[stage+1] = bf_valid;
      assign chain_live[stage+1]  = bf_live;
      assign chain_index[stage+1] = bf_index;
      assign chain_re[stage+1]    = CHAIN_BITS'(bf_re);
      assign chain_im[stage+1]    = CHAIN_BITS'(bf_im);
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  assign out_valid = chain_valid[10] && chain_live[10] && !rst;
  assign out_first = out_valid && (chain_index[10] == 10'd1023);
  assign out_re    = chain_re[10][DATA_BITS-1:0];
  assign out_im    = chain_im[10][DATA_BITS-1:0];

endmodule
