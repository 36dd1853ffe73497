// ============================================================================
// async_fifo.sv : Gray-pointer FIFO, first-word fall-through
// ============================================================================

module async_fifo #(
    parameter int WIDTH     = 8,
    parameter int ADDR_BITS = 4,
    parameter bit REGISTERED = 1'b0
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

    logic [WIDTH-1:0] memory [DEPTH];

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
    assign wlevel    = (whold | rrst_in_w) ? '0 : wbin - rbin_in_w;
    assign wfull     = rrst_in_w | whold | level_full;
    assign wtake     = wen && !wfull && !wrst;

    always_ff @(posedge wclk) begin
        if (whold)
            level_full <= 1'b0;
        else
            level_full <= (wbin_next - rbin_in_w) >= FULL_LEVEL;
    end

    logic                 store;
    logic [ADDR_BITS-1:0] store_address;
    logic [WIDTH-1:0]     store_data;

    always_ff @(posedge wclk) begin
        if (whold)
            wbin <= '0;
        else if (wtake)
            wbin <= wbin + 1'b1;
    end

    // Registered write
    // With REGISTERED set, a taken entry is written to the RAM a cycle
    // later from registers beside it. wbin counts the entry as taken, so
    // the full flag and wlevel are unchanged, and wgray follows wbin a cycle
    // late, so the reader never sees an entry before the RAM holds it.
    if (REGISTERED) begin : g_write
        always_ff @(posedge wclk) begin
            store         <= wtake;
            store_address <= wbin[ADDR_BITS-1:0];
            store_data    <= wdata;
            wgray         <= whold ? '0 : to_gray(wbin);
        end
    end else begin : g_write
        assign store         = wtake;
        assign store_address = wbin[ADDR_BITS-1:0];
        assign store_data    = wdata;

        always_ff @(posedge wclk) begin
            if (whold)
                wgray <= '0;
            else if (wtake)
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
    // Registered compare
    // With REGISTERED set, the pointer compare is taken from registers, one
    // for each possible read pointer. The write pointer is then a cycle old,
    // which can only understate the fill, because it never steps back
    // outside a reset, and the hold clears both results.
    if (REGISTERED) begin : g_available
        logic available_hold;
        logic available_step;
        logic fetched;

        always_ff @(posedge rclk) begin
            available_hold <= !rhold && (wgray_in_r != rgray);
            available_step <= !rhold && (wgray_in_r != to_gray(rbin + 1'b1));
            fetched        <= fetch;
        end

        assign available = fetched ? available_step : available_hold;
    end else begin : g_available
        assign available = (wgray_in_r != rgray);
    end
    assign advance   = valid_a && (!valid_b || ren);
    assign fetch     = !rrst && !wrst_in_r && !rhold && available && (!valid_a || advance);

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
            if (advance)
                valid_b <= 1'b1;
            else if (ren)
                valid_b <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // RAM
    // ------------------------------------------------------------------------
    // Yosys never uses the block RAM's output register, so with REGISTERED
    // set the RAM is placed as a DP16KD in its 512 x 36 mode with stage B in
    // that register. Its clock-to-output is then that of a register instead
    // of the read access.
    if (REGISTERED && (WIDTH > 36 || ADDR_BITS > 9)) begin : g_size
        $error("async_fifo: REGISTERED needs WIDTH up to 36 and ADDR_BITS up to 9");
    end

`ifdef SYNTHESIS
    localparam bit OUTPUT_CELL = REGISTERED;
`else
    localparam bit OUTPUT_CELL = 1'b0;
`endif

    if (OUTPUT_CELL) begin : memory_cell
        logic [35:0] write_word;
        logic [35:0] read_word;
        logic [8:0]  write_address;
        logic [8:0]  read_address;

        assign write_word    = 36'(store_data);
        assign write_address = 9'(store_address);
        assign read_address  = 9'(rbin[ADDR_BITS-1:0]);
        assign rdata         = read_word[WIDTH-1:0];

        DP16KD #(
            .DATA_WIDTH_A (36),
            .DATA_WIDTH_B (36),
            .REGMODE_A    ("NOREG"),
            .REGMODE_B    ("OUTREG"),
            .RESETMODE    ("SYNC"),
            .CSDECODE_A   ("0b000"),
            .CSDECODE_B   ("0b000"),
            .WRITEMODE_A  ("NORMAL"),
            .WRITEMODE_B  ("NORMAL"),
            .GSR          ("AUTO")
        ) ram (
            .CLKA  (wclk),
            .CEA   (store),
            .OCEA  (1'b0),
            .WEA   (1'b1),
            .RSTA  (1'b0),
            .CSA0  (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
            .ADA0  (1'b1), .ADA1 (1'b1), .ADA2 (1'b1), .ADA3 (1'b1), .ADA4 (1'b0),
            .ADA5  (write_address[0]), .ADA6  (write_address[1]), .ADA7  (write_address[2]),
            .ADA8  (write_address[3]), .ADA9  (write_address[4]), .ADA10 (write_address[5]),
            .ADA11 (write_address[6]), .ADA12 (write_address[7]), .ADA13 (write_address[8]),
            .DIA0  (write_word[0]),  .DIA1  (write_word[1]),  .DIA2  (write_word[2]),
            .DIA3  (write_word[3]),  .DIA4  (write_word[4]),  .DIA5  (write_word[5]),
            .DIA6  (write_word[6]),  .DIA7  (write_word[7]),  .DIA8  (write_word[8]),
            .DIA9  (write_word[9]),  .DIA10 (write_word[10]), .DIA11 (write_word[11]),
            .DIA12 (write_word[12]), .DIA13 (write_word[13]), .DIA14 (write_word[14]),
            .DIA15 (write_word[15]), .DIA16 (write_word[16]), .DIA17 (write_word[17]),
            .DIB0  (write_word[18]), .DIB1  (write_word[19]), .DIB2  (write_word[20]),
            .DIB3  (write_word[21]), .DIB4  (write_word[22]), .DIB5  (write_word[23]),
            .DIB6  (write_word[24]), .DIB7  (write_word[25]), .DIB8  (write_word[26]),
            .DIB9  (write_word[27]), .DIB10 (write_word[28]), .DIB11 (write_word[29]),
            .DIB12 (write_word[30]), .DIB13 (write_word[31]), .DIB14 (write_word[32]),
            .DIB15 (write_word[33]), .DIB16 (write_word[34]), .DIB17 (write_word[35]),
            .CLKB  (rclk),
            .CEB   (fetch),
            .OCEB  (advance && !rhold),
            .WEB   (1'b0),
            .RSTB  (1'b0),
            .CSB0  (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
            .ADB0  (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
            .ADB5  (read_address[0]), .ADB6  (read_address[1]), .ADB7  (read_address[2]),
            .ADB8  (read_address[3]), .ADB9  (read_address[4]), .ADB10 (read_address[5]),
            .ADB11 (read_address[6]), .ADB12 (read_address[7]), .ADB13 (read_address[8]),
            .DOA0  (read_word[0]),  .DOA1  (read_word[1]),  .DOA2  (read_word[2]),
            .DOA3  (read_word[3]),  .DOA4  (read_word[4]),  .DOA5  (read_word[5]),
            .DOA6  (read_word[6]),  .DOA7  (read_word[7]),  .DOA8  (read_word[8]),
            .DOA9  (read_word[9]),  .DOA10 (read_word[10]), .DOA11 (read_word[11]),
            .DOA12 (read_word[12]), .DOA13 (read_word[13]), .DOA14 (read_word[14]),
            .DOA15 (read_word[15]), .DOA16 (read_word[16]), .DOA17 (read_word[17]),
            .DOB0  (read_word[18]), .DOB1  (read_word[19]), .DOB2  (read_word[20]),
            .DOB3  (read_word[21]), .DOB4  (read_word[22]), .DOB5  (read_word[23]),
            .DOB6  (read_word[24]), .DOB7  (read_word[25]), .DOB8  (read_word[26]),
            .DOB9  (read_word[27]), .DOB10 (read_word[28]), .DOB11 (read_word[29]),
            .DOB12 (read_word[30]), .DOB13 (read_word[31]), .DOB14 (read_word[32]),
            .DOB15 (read_word[33]), .DOB16 (read_word[34]), .DOB17 (read_word[35])
        );
    end else begin : g_array
        always_ff @(posedge wclk) begin
            if (store)
                memory[store_address] <= store_data;
        end

        always_ff @(posedge rclk) begin
            if (fetch)
                stage_a <= memory[rbin[ADDR_BITS-1:0]];
        end

        always_ff @(posedge rclk) begin
            if (advance && !rhold)
                rdata <= stage_a;
        end
    end

    assign rempty = rrst | wrst_in_r | rhold | ~valid_b;

    // Level in reset
    // A write pointer seen from a stopped or unstarted wclk keeps its last
    // value, so every term of rlevel is masked while either reset is seen.
    // The mask sits ahead of the adder, where the pointer decode already
    // takes two LUT levels, so the level's path gains none.
    logic                 level_hold;
    logic [ADDR_BITS:0]   level_write;
    logic [ADDR_BITS:0]   level_read;
    logic [1:0]           level_valid;

    assign level_hold  = rhold | wrst_in_r;
    assign level_write = level_hold ? '0 : wbin_in_r;
    assign level_read  = level_hold ? '0 : rbin;
    assign level_valid = level_hold ? '0 : {valid_a, valid_b};

    assign rlevel = level_write - level_read + {{ADDR_BITS{1'b0}}, level_valid[1]}
                                            + {{ADDR_BITS{1'b0}}, level_valid[0]};

endmodule
