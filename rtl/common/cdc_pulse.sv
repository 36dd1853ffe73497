// ============================================================================
// cdc_pulse.sv : single-cycle pulse crossing by toggle
// ============================================================================

module cdc_pulse (
    input  logic src_clk,
    input  logic src_pulse,
    input  logic dst_clk,
    input  logic dst_rst,
    output logic dst_pulse
);

    logic toggle_sync;
    logic toggle_seen;

    // The toggle has no reset, because a reset that returned it to 0 would
    // reach the destination as one more pulse. It starts at 0 at
    // configuration.
    /* verilator lint_off PROCASSINIT */
    logic toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // Written without an enable, so the toggle shares the control set of
    // the source domain's plain registers and can be placed beside its LUT.
    // The === leaves it alone on an unknown pulse in a four-state
    // simulation, as an if would.
    always_ff @(posedge src_clk)
        toggle <= toggle ^ (src_pulse === 1'b1);

    cdc_sync u_sync (.clk(dst_clk), .d(toggle), .q(toggle_sync));

    always_ff @(posedge dst_clk)
        toggle_seen <= toggle_sync;

    assign dst_pulse = ~dst_rst & (toggle_sync ^ toggle_seen);

endmodule
