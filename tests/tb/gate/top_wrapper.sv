// ============================================================================
// top_wrapper.sv : netlist of top with the testbench's capture taps
// ============================================================================

// The written netlist flattens every packed array into one vector, so the
// taps that the testbench indexes by branch are rebuilt here from the
// netlist's own nets.
module top (
    input  logic        clk_ref_24,
    input  logic        board_reset_n,

    input  logic [3:0]  adc_dco,
    input  logic [3:0]  adc_fco,
    input  logic [15:0] adc_data,

    output wire  [3:0]  tx_data,
    output wire         tx_clk,
    output wire         tx_frame,

    output wire  [23:0] gain_word,
    output wire  [3:0]  gain_strobe,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output wire         spi_miso,
    output wire         irq_n
);

    top_netlist netlist (
        .clk_ref_24    (clk_ref_24),
        .board_reset_n (board_reset_n),
        .adc_dco       (adc_dco),
        .adc_fco       (adc_fco),
        .adc_data      (adc_data),
        .tx_data       (tx_data),
        .tx_clk        (tx_clk),
        .tx_frame      (tx_frame),
        .gain_word     (gain_word),
        .gain_strobe   (gain_strobe),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .irq_n         (irq_n)
    );

    // ------------------------------------------------------------------------
    // Capture taps
    // ------------------------------------------------------------------------

    wire              clk_dp    = netlist.clk_dp;
    wire  [23:0]      time_now  = netlist.time_now;
    wire  [3:0]       smp_valid = netlist.smp_valid;
    wire  [3:0]       smp_disc  = netlist.smp_disc;
    logic [3:0][11:0] smp_i;
    logic [3:0][11:0] smp_q;

    assign smp_i = netlist.smp_i;
    assign smp_q = netlist.smp_q;

    // Loss events and timestamp restarts, for the snapshot checks
    wire  [3:0]       loss_event = netlist.loss_event;
    wire              rst_dp     = netlist.rst_dp;

    // Forced resets go to the netlist's nets by the testbench's reset
    // macros, and these copies are only read
    wire  [3:0]       rst_rx    = netlist.rst_rx;
    wire              rst_host  = netlist.rst_host;

endmodule
