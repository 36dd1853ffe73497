// ============================================================================
// fft_pkg.sv : streaming FFT schedule and stage latencies
// ============================================================================

package fft_pkg;

  localparam int DATA_BITS    = 18;
  localparam int TWIDDLE_FRAC = 16;

  // halving per radix-2 stage, stage 0 in bit 0
  localparam logic [9:0] SHIFTS = 10'b00_1111_1000;

  // Stage 8 keeps its exact sum one bit wider and stage 9 saturates it, so a
  // tone too large for the output clips only where each output is one bin.
  function automatic int stage_bits(input int stage);
    return (stage == 8) ? DATA_BITS + 1 : DATA_BITS;
  endfunction

  function automatic int input_bits(input int stage);
    return (stage == 0) ? DATA_BITS : stage_bits(stage - 1);
  endfunction

  function automatic int span(input int stage);
    return 512 >> stage;
  endfunction

  // delay lines of 128 words or more sit in EBR and get an extra output
  // register, shorter ones of 8 or more in LUT RAM, the rest in flops
  function automatic int butterfly_latency(input int stage);
    if (span(stage) >= 128) return 3;
    if (span(stage) >= 8)   return 2;
    return 1;
  endfunction

  function automatic int twiddle_latency(input int group);
    return (group < 3) ? 2 : 1;
  endfunction

endpackage
