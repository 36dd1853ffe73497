// ============================================================================
// cdc_bus.sv : word crossing by toggle handshake
// ============================================================================

module cdc_bus #(
    parameter int               WIDTH     = 8,
    parameter logic [WIDTH-1:0] RESET     = '0,
    parameter bit               KEEP_LAST = 1'b0
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic [WIDTH-1:0] src_data,
    input  logic             src_load,
    output logic             src_busy,
    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_update
);

    /* verilator lint_off PROCASSINIT */
    logic [WIDTH-1:0] held    = RESET;
    logic             request = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic             request_sync;
    logic             request_seen;
    logic             acknowledge_sync;
    logic             dst_rst_sync;
    logic             dst_rst_seen;
    logic             resend;

    // Source side
    // A destination reset clears dst_data, so the held word is sent again
    // once the destination has left reset. With KEEP_LAST a source reset
    // leaves the held word and the request toggle alone, because resetting
    // the toggle would pass the reset word across as a new one. The
    // destination then keeps the last word until the first one after the
    // reset. Both start from their initial values at configuration.
    cdc_sync u_acknowledge (.clk(src_clk), .d(request_seen), .q(acknowledge_sync));
    cdc_sync u_dst_reset   (.clk(src_clk), .d(dst_rst),      .q(dst_rst_sync));

    assign src_busy = src_rst | dst_rst_sync | resend | (request ^ acknowledge_sync);

    // Source registers without enables
    // resend and request are written as next-state functions, so that
    // synthesis gives them no clock enable or reset term of their own. They
    // then share the control set of the source domain's other registers, and
    // the placer can keep them in any slice next to their LUTs.
    logic send;
    logic resend_next;

    assign send        = !src_rst && (resend ? !(request ^ acknowledge_sync) : src_load && !src_busy);
    assign resend_next = resend ? request ^ acknowledge_sync : dst_rst_seen && !dst_rst_sync;

    // send is compared with === so that an unknown send in a four-state
    // simulation, before the acknowledge synchroniser has filled, leaves the
    // toggle alone as an if would. Synthesis reads it as ==.
    always_ff @(posedge src_clk) begin
        if (src_rst && !KEEP_LAST)
            request <= 1'b0;
        else
            request <= request ^ (send === 1'b1);
    end

    always_ff @(posedge src_clk) begin
        if (src_rst) begin
            if (!KEEP_LAST)
                held <= RESET;
            resend       <= 1'b0;
            dst_rst_seen <= 1'b0;
        end else begin
            dst_rst_seen <= dst_rst_sync;
            resend       <= resend_next;
            if (src_load && !src_busy)
                held <= src_data;
        end
    end

    // Destination side
    // held is stable from the toggle until the acknowledge returns, so it is
    // sampled directly.
    cdc_sync u_request (.clk(dst_clk), .d(request), .q(request_sync));

    always_ff @(posedge dst_clk) begin
        if (dst_rst) begin
            dst_data     <= RESET;
            request_seen <= request_sync;
            dst_update   <= 1'b0;
        end else begin
            dst_update   <= request_sync ^ request_seen;
            request_seen <= request_sync;
            if (request_sync ^ request_seen)
                dst_data <= held;
        end
    end

endmodule
