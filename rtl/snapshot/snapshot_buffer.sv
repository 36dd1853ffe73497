// ============================================================================
// snapshot_buffer.sv : raw sample buffer of one branch
// ============================================================================

module snapshot_buffer (
    input  logic        clk_dp,
    input  logic        smp_valid,
    input  logic        smp_disc,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        write_enable,
    input  logic [11:0] write_address,

    input  logic        clk_host,
    input  logic [11:0] read_address,
    output logic [25:0] read_data
);

    // ------------------------------------------------------------------------
    // Write port, clk_dp
    // ------------------------------------------------------------------------

    logic        store;
    logic [11:0] store_address;
    logic [25:0] store_entry;

    always_ff @(posedge clk_dp) begin
        store         <= write_enable;
        store_address <= write_address;
        store_entry   <= {smp_valid, smp_valid && smp_disc, smp_i, smp_q};
    end

    // Inferred as six DP16KD in 2,048 x 9, each port on its own clock. A read
    // that meets a write on one address returns undefined data, which the
    // fill protocol allows, so no collision logic is built.
    (* no_rw_check *)
    logic [25:0] memory [4096];

    // The block RAMs leave configuration at zero. Simulation starts them the
    // same way, so a read before the first fill is not unknown in a
    // four-state run, and synthesis skips the loop, which is longer than the
    // elaborator unrolls.
`ifndef SYNTHESIS
    initial
        for (int index = 0; index < 4096; index++)
            memory[index] = '0;
`endif

    always_ff @(posedge clk_dp) begin
        if (store)
            memory[store_address] <= store_entry;
    end

    // ------------------------------------------------------------------------
    // Read port, clk_host
    // ------------------------------------------------------------------------

    logic [25:0] entry;

    always_ff @(posedge clk_host) begin
        entry     <= memory[read_address];
        read_data <= entry;
    end

endmodule
