// ============================================================================
// combiner_tb.sv : combiner against model records on drifting clocks
// ============================================================================

`timescale 1ns/1ps

module combiner_tb #(
    parameter bit QAM256 = 1'b1
);

    localparam int MAX_SYMBOLS = 320;
    localparam int MAX_RESETS  = 8;
    localparam int MAX_ENABLES = 640;
    localparam int DATA        = 700;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // clk_cmb wanders by 0.3 % around 84 MHz, so its phase against clk_dp
    // sweeps through every value many times in one symbol.
    logic clk_dp  = 1'b0;
    logic clk_cmb = 1'b0;
    real  wander  = 0.0;

    always #(10.416667 / 2.0) clk_dp = ~clk_dp;

    always begin
        #(11.904762 / 2.0 * (1.0 + 0.003 * $sin(wander)));
        clk_cmb = ~clk_cmb;
        wander  = wander + 0.0011;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic [3:0]       rst_branch = 4'hF;
    logic             rst_cmb    = 1'b1;
    logic [3:0]       rec_valid  = 4'd0;
    logic [3:0][71:0] rec_data   = '0;
    logic [3:0]       rec_full;
    logic [1:0]       cfg_mod     = 2'd0;
    logic             cfg_guard64 = 1'b0;
    logic [3:0]       cfg_enable  = 4'hF;
    logic             hdr_valid;
    logic [15:0]      hdr_count;
    logic [1:0]       hdr_mod;
    logic             hdr_guard;
    logic [3:0]       hdr_mask;
    logic [15:0]      hdr_scale;
    logic             soft_valid;
    logic [31:0]      soft_data;
    logic             tlr_valid;
    logic [3:0]       tlr_drop;
    logic [3:0][9:0]  tlr_first;
    logic [3:0][6:0]  fifo_peak;
    logic             fifo_overflow;

    combiner #(.QAM256(QAM256)) dut (
        .clk_dp, .rst_branch, .rec_valid, .rec_data, .rec_full,
        .clk_cmb, .rst_cmb, .cfg_mod, .cfg_guard64, .cfg_enable,
        .hdr_valid, .hdr_count, .hdr_mod, .hdr_guard, .hdr_mask, .hdr_scale,
        .soft_valid, .soft_data, .tlr_valid, .tlr_drop, .tlr_first,
        .fifo_peak, .fifo_overflow
    );

    // ------------------------------------------------------------------------
    // Expected output
    // ------------------------------------------------------------------------
    string       folder;
    int          symbols;
    int          guard;
    int          enable;
    int          mod_count;
    int          mods        [MAX_SYMBOLS];
    int          exp_count   [MAX_SYMBOLS];
    int          exp_mod     [MAX_SYMBOLS];
    int          exp_guard   [MAX_SYMBOLS];
    int          exp_mask    [MAX_SYMBOLS];
    int          exp_scale   [MAX_SYMBOLS];
    int          exp_last    [MAX_SYMBOLS];
    int          exp_drop    [MAX_SYMBOLS];
    int          exp_first   [MAX_SYMBOLS][4];
    logic [31:0] exp_soft    [MAX_SYMBOLS * DATA];
    realtime     write_time  [MAX_SYMBOLS];

    int errors = 0;

    // An open scenario's outcome depends on the clock phases, so its output
    // is dumped for cases.py to judge instead of compared here
    bit open_case;
    int out_fd = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %s at %0t", message, $realtime);
    endtask

    initial begin
        int fd;
        int unused;
        int scratch;
        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "FAIL no +case=DIR given");

        fd = $fopen({folder, "/config.txt"}, "r");
        if (fd == 0)
            $fatal(1, "FAIL cannot open %s/config.txt", folder);
        unused = $fscanf(fd, "%d %d %d", guard, enable, mod_count);
        for (int i = 0; i < mod_count; i++)
            unused = $fscanf(fd, "%d", mods[i]);
        $fclose(fd);

        fd = $fopen({folder, "/expect.txt"}, "r");
        if (fd == 0)
            $fatal(1, "FAIL cannot open %s/expect.txt", folder);
        unused = $fscanf(fd, "%d", symbols);
        if (symbols < 1 || symbols > MAX_SYMBOLS)
            $fatal(1, "FAIL expected symbol count %0d", symbols);
        for (int s = 0; s < symbols; s++) begin
            unused = $fscanf(fd, "%d %d %d %d %d %d %d", exp_count[s], exp_mod[s],
                             exp_guard[s], exp_mask[s], exp_scale[s], exp_last[s], scratch);
            for (int d = 0; d < DATA; d++)
                unused = $fscanf(fd, "%h", exp_soft[s * DATA + d]);
            unused = $fscanf(fd, "%d %d %d %d %d", exp_drop[s], exp_first[s][0],
                             exp_first[s][1], exp_first[s][2], exp_first[s][3]);
            if (unused != 5)
                $fatal(1, "FAIL unreadable trailer of symbol %0d in expect.txt", s);
        end
        $fclose(fd);

        cfg_guard64 = guard == 64;
        cfg_enable  = 4'(enable);
        cfg_mod     = 2'(mods[0]);

        open_case = $test$plusargs("open");
        if (open_case) begin
            out_fd = $fopen({folder, "/out.txt"}, "w");
            if (out_fd == 0)
                $fatal(1, "FAIL cannot open %s/out.txt", folder);
        end
    end

    // ------------------------------------------------------------------------
    // Record sources
    // ------------------------------------------------------------------------
    int          dp_cycle = 0;
    int          source   [4];
    logic        started = 1'b0;
    int          resets = 0;
    int          reset_cycle [MAX_RESETS];
    int          reset_mask  [MAX_RESETS];
    int          reset_length [MAX_RESETS];
    int          next_cycle [4];
    logic [71:0] next_word  [4];
    logic [3:0]  source_done = 4'd0;
    int          refused = 0;
    int          last_input = 0;
    int          enables = 0;
    int          enable_next = 0;
    int          enable_cycle [MAX_ENABLES];
    int          enable_edges [MAX_ENABLES];
    int          enable_mask  [MAX_ENABLES];
    int          edges_seen = -1;

    task automatic fetch(input int b);
        int got;
        got = $fscanf(source[b], "%d %h", next_cycle[b], next_word[b]);
        if (got != 2) begin
            source_done[b] = 1'b1;
            next_cycle[b]  = -1;
        end else if (next_cycle[b] > last_input) begin
            last_input = next_cycle[b];
        end
    endtask

    initial begin
        int fd;
        #1;
        fd = $fopen({folder, "/resets.txt"}, "r");
        if (fd == 0)
            $fatal(1, "FAIL cannot open %s/resets.txt", folder);
        while (resets < MAX_RESETS
               && $fscanf(fd, "%d %d %d", reset_cycle[resets], reset_mask[resets],
                          reset_length[resets]) == 3)
            resets++;
        $fclose(fd);
        fd = $fopen({folder, "/enable.txt"}, "r");
        if (fd == 0)
            $fatal(1, "FAIL cannot open %s/enable.txt", folder);
        while (enables < MAX_ENABLES
               && $fscanf(fd, "%d %d %d", enable_cycle[enables], enable_edges[enables],
                          enable_mask[enables]) == 3)
            enables++;
        $fclose(fd);
        for (int b = 0; b < 4; b++) begin
            source[b] = $fopen($sformatf("%s/branch%0d.txt", folder, b), "r");
            if (source[b] == 0)
                $fatal(1, "FAIL cannot open branch %0d records", b);
            fetch(b);
        end
        repeat (40) @(posedge clk_dp);
        rst_branch = 4'd0;
        started    = 1'b1;
        @(posedge clk_cmb);
        rst_cmb = 1'b0;
    end

    // Branch resets in mid-run
    always @(negedge clk_dp) begin
        if (started) begin
            logic [3:0] mask;
            mask = 4'd0;
            for (int r = 0; r < resets; r++)
                if (dp_cycle >= reset_cycle[r] && dp_cycle < reset_cycle[r] + reset_length[r])
                    mask = mask | 4'(reset_mask[r]);
            rst_branch <= mask;
        end
    end

    // Enable changes. Each is counted in clk_cmb rising edges from the clk_dp
    // edge that takes the record of its clk_dp cycle, so that a sweep steps
    // through the combiner's cycles one at a time, and it is applied at the
    // falling edge after that many edges and one more.
    always @(posedge clk_dp)
        if (started && enable_next < enables && edges_seen < 0
            && dp_cycle == enable_cycle[enable_next] + 1)
            edges_seen = 0;

    always @(posedge clk_cmb)
        if (edges_seen >= 0)
            edges_seen = edges_seen + 1;

    always @(negedge clk_cmb)
        if (edges_seen > enable_edges[enable_next]) begin
            cfg_enable  = 4'(enable_mask[enable_next]);
            enable_next = enable_next + 1;
            edges_seen  = -1;
        end

    always @(negedge clk_dp) begin
        if (started) begin
            for (int b = 0; b < 4; b++) begin
                rec_valid[b] <= 1'b0;
                if (!source_done[b] && next_cycle[b] == dp_cycle) begin
                    rec_valid[b] <= 1'b1;
                    rec_data[b]  <= next_word[b];
                    fetch(b);
                end
            end
            for (int s = 0; s < symbols; s++)
                if (exp_last[s] == dp_cycle)
                    write_time[s] = $realtime;
            dp_cycle <= dp_cycle + 1;
        end
    end

    always @(posedge clk_dp)
        for (int b = 0; b < 4; b++)
            if (rec_valid[b] && rec_full[b]) begin
                refused++;
                fail($sformatf("record refused by full FIFO %0d", b));
            end

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------
    int      symbol  = 0;
    int      carrier = 0;
    logic    in_symbol = 1'b0;
    int      peak [4] = '{0, 0, 0, 0};
    realtime latency_max = 0.0;
    int      overflow_seen = 0;
    int      memory_peak = 0;
    int      hold = 0;
    int      hold_max = 0;
    logic    holding = 1'b0;
    int      backlog = 0;

    always @(posedge clk_cmb) begin
        if (!rst_cmb) begin
            for (int b = 0; b < 4; b++)
                if (int'(fifo_peak[b]) > peak[b])
                    peak[b] = int'(fifo_peak[b]);
            if (fifo_overflow)
                overflow_seen++;

            // Delay memory fill, and the hold from the last pilot sum to the header
            if (int'(dut.fill) > memory_peak)
                memory_peak = int'(dut.fill);
            if (dut.pilots_done) begin
                holding = 1'b1;
                hold    = 0;
            end else if (holding) begin
                hold++;
            end
            // Carriers still in the delay memory when a symbol's last carrier is read
            if (dut.run_done && int'(dut.fill) > backlog)
                backlog = int'(dut.fill);
            if (hdr_valid && holding) begin
                holding = 1'b0;
                if (hold > hold_max)
                    hold_max = hold;
            end

            if (hdr_valid) begin
                if (in_symbol)
                    fail("header inside a symbol");
                if (open_case)
                    $fwrite(out_fd, "H %0d %0d %0d %0d %0d\n", hdr_count, hdr_mod, hdr_guard, hdr_mask, hdr_scale);
                if (symbol >= symbols) begin
                    fail("header beyond the expected symbols");
                end else begin
                    if (!open_case && (int'(hdr_count) != exp_count[symbol] || int'(hdr_mod) != exp_mod[symbol]
                        || int'(hdr_guard) != exp_guard[symbol] || int'(hdr_mask) != exp_mask[symbol]
                        || int'(hdr_scale) != exp_scale[symbol]))
                        fail($sformatf("header %0d: count %0d mod %0d guard %0d mask %h scale %0d, expected %0d %0d %0d %h %0d",
                                       symbol, hdr_count, hdr_mod, hdr_guard, hdr_mask, hdr_scale,
                                       exp_count[symbol], exp_mod[symbol], exp_guard[symbol],
                                       exp_mask[symbol], exp_scale[symbol]));
                    if (symbol + 1 < mod_count)
                        cfg_mod <= 2'(mods[symbol + 1]);
                end
                in_symbol = 1'b1;
                carrier   = 0;
            end

            if (soft_valid) begin
                if (open_case)
                    $fwrite(out_fd, "S %08h\n", soft_data);
                if (!in_symbol || symbol >= symbols || carrier >= DATA)
                    fail("soft value outside a symbol");
                else if (!open_case && soft_data != exp_soft[symbol * DATA + carrier])
                    fail($sformatf("symbol %0d carrier %0d soft %h, expected %h", symbol,
                                   carrier, soft_data, exp_soft[symbol * DATA + carrier]));
                carrier++;
            end

            if (tlr_valid) begin
                if (open_case)
                    $fwrite(out_fd, "T %0d %0d %0d %0d %0d\n", tlr_drop, tlr_first[0], tlr_first[1],
                            tlr_first[2], tlr_first[3]);
                if (!in_symbol || symbol >= symbols) begin
                    fail("trailer outside a symbol");
                end else begin
                    if (carrier != DATA)
                        fail($sformatf("symbol %0d ended after %0d soft words", symbol, carrier));
                    if (!open_case && (int'(tlr_drop) != exp_drop[symbol]
                        || int'(tlr_first[0]) != exp_first[symbol][0]
                        || int'(tlr_first[1]) != exp_first[symbol][1]
                        || int'(tlr_first[2]) != exp_first[symbol][2]
                        || int'(tlr_first[3]) != exp_first[symbol][3]))
                        fail($sformatf("trailer %0d: drop %h first %0d %0d %0d %0d, expected %h %0d %0d %0d %0d",
                                       symbol, tlr_drop, tlr_first[0], tlr_first[1], tlr_first[2],
                                       tlr_first[3], exp_drop[symbol], exp_first[symbol][0],
                                       exp_first[symbol][1], exp_first[symbol][2], exp_first[symbol][3]));
                    if ($realtime - write_time[symbol] > latency_max)
                        latency_max = $realtime - write_time[symbol];
                end
                in_symbol = 1'b0;
                symbol++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    initial begin
        wait (rst_cmb == 1'b0);
        wait (source_done == 4'hF && symbol >= symbols);
        repeat (3000) @(posedge clk_cmb);
        if (symbol != symbols)
            fail($sformatf("%0d symbols out, %0d expected", symbol, symbols));
        if (open_case)
            $fclose(out_fd);
        $display("RESULT case=%s symbols=%0d errors=%0d refused=%0d overflow=%0d peak=%0d,%0d,%0d,%0d latency_ns=%0.1f memory=%0d hold=%0d backlog=%0d",
                 folder, symbol, errors, refused, overflow_seen, peak[0], peak[1], peak[2], peak[3],
                 latency_max, memory_peak, hold_max, backlog);
        if (errors != 0)
            $fatal(1, "FAIL %0d errors", errors);
        $display("PASS");
        $finish;
    end

    initial begin
        wait (rst_cmb == 1'b0);
        wait (source_done == 4'hF);
        repeat (40000) @(posedge clk_cmb);
        $display("RESULT case=%s symbols=%0d of %0d, timed out", folder, symbol, symbols);
        $fatal(1, "FAIL timeout");
    end

endmodule
