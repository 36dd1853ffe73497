// ============================================================================
// async_fifo.sv : Gray-pointer FIFO, first-word fall-through
// ============================================================================

module async_fifo #(
    parameter int WIDTH     = 8,
    parameter int ADDR_BITS = 4
) (
    input  logic                 wclk,
    input  logic                 wrst,
    input  logic                 wen,
    input  logic [WIDTH-1:0]     wdata,
    output logic                 wfull,
    output logic [ADDR_BITS:0]   wlevel,

    input  logic                 rclk,
    input  logic                 rrst,
    input  logic                 ren,
    output logic [WIDTH-1:0]     rdata,
    output logic                 rempty,
    output logic [ADDR_BITS:0]   rlevel
);

    localparam int                 DEPTH      = 1 << ADDR_BITS;
    localparam logic [ADDR_BITS:0] FULL_LEVEL = (ADDR_BITS + 1)'(DEPTH);

    function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
        logic [ADDR_BITS:0] binary;
        binary[ADDR_BITS] = gray[ADDR_BITS];
        for (int i = ADDR_BITS - 1; i >= 0; i--)
            binary[i] = binary[i+1] ^ gray[i];
        return binary;
    endfunction

    logic [WIDTH-1:0] memory [DEPTH];

    // Reset seen across
    // Each side holds its pointer at zero while either reset is seen, so the
    // pointers restart together and no port takes a transfer meanwhile.
    logic rrst_in_w;
    logic wrst_in_r;
    logic whold;
    logic rhold;

    cdc_sync u_rrst (.clk(wclk), .d(rrst), .q(rrst_in_w));
    cdc_sync u_wrst (.clk(rclk), .d(wrst), .q(wrst_in_r));

    // The holds are registered to keep the reset fan-out off the pointer
    // paths. The local reset and the synchronised far reset also block each
    // port directly. A pointer jumps to zero only a cycle after its own
    // reset, and its Gray code crosses through as many stages as the reset,
    // so the far side is always blocked before it can see the jump.
    always_ff @(posedge wclk)
        whold <= wrst | rrst_in_w;

    always_ff @(posedge rclk)
        rhold <= rrst | wrst_in_r;

    logic [ADDR_BITS:0] rbin;
    logic [ADDR_BITS:0] rgray;

    // Write side
    logic [ADDR_BITS:0] wbin;
    logic [ADDR_BITS:0] wgray;
    logic [ADDR_BITS:0] rgray_in_w;
    logic [ADDR_BITS:0] rbin_in_w;

    cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_rgray (.clk(wclk), .d(rgray), .q(rgray_in_w));

    // Full from registers
    // The read pointer is decoded a cycle late and the full flag is formed
    // ahead from the pointer after this cycle's write. Both only ever
    // overstate the fill, so the FIFO never overflows, and wfull leaves the
    // cell straight from flip-flops.
    // wfull rises a cycle after wrst, through whold, and in that first cycle
    // wtake refuses the write instead. This keeps the writer's reset net out
    // of the writer's full logic, and the writer is in the same reset then.
    logic               level_full;
    logic [ADDR_BITS:0] wbin_next;
    logic               wtake;

    always_ff @(posedge wclk)
        rbin_in_w <= to_binary(rgray_in_w);

    // The look-ahead counts a write that a reset blocks as taken, which only
    // overstates the fill, and keeps the reset terms off the carry chain.
    assign wbin_next = wbin + {{ADDR_BITS{1'b0}}, wen && !level_full};
    assign wlevel    = wbin - rbin_in_w;
    assign wfull     = rrst_in_w | whold | level_full;
    assign wtake     = wen && !wfull && !wrst;

    always_ff @(posedge wclk) begin
        if (whold)
            level_full <= 1'b0;
        else
            level_full <= (wbin_next - rbin_in_w) >= FULL_LEVEL;
    end

    always_ff @(posedge wclk) begin
        if (wtake)
            memory[wbin[ADDR_BITS-1:0]] <= wdata;
    end

    always_ff @(posedge wclk) begin
        if (whold) begin
            wbin  <= '0;
            wgray <= '0;
        end else if (wtake) begin
            wbin  <= wbin + 1'b1;
            wgray <= to_gray(wbin + 1'b1);
        end
    end

    // Read side
    // The RAM has a registered read (stage A) and the output register
    // (stage B) makes the head word visible before it is popped.
    logic [ADDR_BITS:0] wgray_in_r;
    logic [ADDR_BITS:0] wbin_in_r;
    logic [WIDTH-1:0]   stage_a;
    logic               valid_a;
    logic               valid_b;
    logic               available;
    logic               advance;
    logic               fetch;

    cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_wgray (.clk(rclk), .d(wgray), .q(wgray_in_r));

    assign wbin_in_r = to_binary(wgray_in_r);
    assign available = (wgray_in_r != rgray);
    assign advance   = valid_a && (!valid_b || ren);
    assign fetch     = !rrst && !wrst_in_r && !rhold && available && (!valid_a || advance);

    always_ff @(posedge rclk) begin
        if (fetch)
            stage_a <= memory[rbin[ADDR_BITS-1:0]];
    end

    always_ff @(posedge rclk) begin
        if (rhold) begin
            rbin    <= '0;
            rgray   <= '0;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
        end else begin
            if (fetch) begin
                rbin  <= rbin + 1'b1;
                rgray <= to_gray(rbin + 1'b1);
            end
            valid_a <= fetch | (valid_a & ~advance);
            if (advance) begin
                rdata   <= stage_a;
                valid_b <= 1'b1;
            end else if (ren) begin
                valid_b <= 1'b0;
            end
        end
    end

    assign rempty = rrst | wrst_in_r | rhold | ~valid_b;
    assign rlevel = wbin_in_r - rbin + {{ADDR_BITS{1'b0}}, valid_a} + {{ADDR_BITS{1'b0}}, valid_b};

endmodule
