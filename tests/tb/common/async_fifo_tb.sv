// ============================================================================
// async_fifo_tb.sv : crossing FIFO order, level and reset checks
// ============================================================================

`timescale 1ns/1ps

module async_fifo_tb;

    localparam int WIDTH = 16;
    localparam int ADDR_BITS = 4;

    logic wclk = 0, rclk = 0;
    logic wrst = 1, rrst = 1;
    logic wen = 0, ren = 0;
    logic [WIDTH-1:0] wdata = 0, rdata;
    logic wfull, rempty;
    logic [ADDR_BITS:0] wlevel, rlevel;

    async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) dut (.*);

    // A clock that is switched off stops low
    logic wclk_on = 1, rclk_on = 1;

    always #5.2 if (wclk_on || wclk) wclk = ~wclk;
    always #5.95 if (rclk_on || rclk) rclk = ~rclk;

    int errors = 0;
    logic resync = 1;
    logic sparse = 0;
    int written = 0;
    int read = 0;
    logic [WIDTH-1:0] expected = 0;
    logic [WIDTH-1:0] next_write = 0;

    // Writer
    // wfull rises a cycle after wrst, so a writer in its own reset never
    // counts a write.
    always @(posedge wclk) begin
        if (wen && !wfull && !wrst) begin
            next_write = next_write + 1'b1;
            written = written + 1;
        end
        wen   <= sparse ? ($urandom % 4) == 0 : ($urandom % 4) != 0;
        wdata <= next_write;
    end

    // No write taken in write reset
    // The first cycle of wrst is the only one in which wfull may still be
    // low, so the write pointer must not step there.
    logic [ADDR_BITS:0] pointer_before;
    logic               offered = 0;

    always @(posedge wclk) begin
        if (offered && dut.wbin == pointer_before + 1'b1) begin
            $display("FAIL write accepted in write reset");
            errors++;
        end
        pointer_before = dut.wbin;
        offered        = wen && wrst && !dut.whold;
    end

    // Reader
    always @(posedge rclk) begin
        if (ren && !rempty) begin
            if (rrst) begin
                $display("FAIL read accepted in read reset");
                errors++;
            end
            if (resync)
                expected = rdata;
            if (rdata !== expected) begin
                $display("FAIL read %h expected %h at %t", rdata, expected, $time);
                errors++;
            end
            expected = rdata + 1'b1;
            read <= read + 1;
        end
        ren <= ($urandom % 3) != 0;
    end

    // Levels while the far side is in reset
    // Each level must read 0 from the fourth edge of its own clock after the
    // far reset rises until it falls, whether or not the far clock runs.
    // The first three failing cycles of each check are shown.
    string level_checks [4] = '{"rlevel in write reset", "wlevel in read reset",
                                "write clock never ran", "read clock never ran"};
    int    level_misses [4] = '{0, 0, 0, 0};

    function automatic void level_miss(input int check, input string values);
        if (level_misses[check] < 3)
            $display("FAIL %s: %s at %t", level_checks[check], values, $time);
        level_misses[check]++;
        errors++;
    endfunction

    int wrst_edges = 0;
    int rrst_edges = 0;

    always @(posedge rclk) begin
        if (wrst_edges >= 4 && rlevel !== '0)
            level_miss(0, $sformatf("rlevel %0d", rlevel));
        wrst_edges = wrst ? wrst_edges + 1 : 0;
    end

    always @(posedge wclk) begin
        if (rrst_edges >= 4 && wlevel !== '0)
            level_miss(1, $sformatf("wlevel %0d", wlevel));
        rrst_edges = rrst ? rrst_edges + 1 : 0;
    end

    // Far clock that never ran
    // One FIFO has a write side and one a read side that was never clocked
    // and is held in reset, as a capture whose ADC never started is.
    logic cold_clock = 0;
    logic cold_rrst = 1, cold_wrst = 1;
    logic cold_wfull, cold_rempty;
    logic [ADDR_BITS:0] cold_wlevel, cold_rlevel;

    async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) cold_write (
        .wclk(cold_clock), .wrst(1'b1), .wen(1'b0), .wdata('0), .wfull(), .wlevel(),
        .rclk(rclk), .rrst(cold_rrst), .ren(1'b1), .rdata(), .rempty(cold_rempty),
        .rlevel(cold_rlevel));

    async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) cold_read (
        .wclk(wclk), .wrst(cold_wrst), .wen(1'b1), .wdata('0), .wfull(cold_wfull), .wlevel(cold_wlevel),
        .rclk(cold_clock), .rrst(1'b1), .ren(1'b1), .rdata(), .rempty(), .rlevel());

    initial begin
        repeat (4) @(negedge rclk);
        cold_rrst = 0;
        repeat (4) @(negedge wclk);
        cold_wrst = 0;
    end

    always @(posedge rclk)
        if ($time > 100 && (cold_rlevel !== '0 || cold_rempty !== 1'b1))
            level_miss(2, $sformatf("rlevel %0d, rempty %b", cold_rlevel, cold_rempty));

    always @(posedge wclk)
        if ($time > 100 && (cold_wlevel !== '0 || cold_wfull !== 1'b1))
            level_miss(3, $sformatf("wlevel %0d, wfull %b", cold_wlevel, cold_wfull));

    // Resets
    // After a reset of either side the order restarts from the next word
    // written, so the expected value is taken from the first word read.

    initial begin
        repeat (20) @(posedge wclk);
        wrst = 0;
        rrst = 0;
        repeat (2000) @(posedge rclk);
        resync = 0;
        repeat (2000) @(posedge rclk);

        // read side reset in mid-traffic
        resync = 1;
        @(negedge rclk) rrst = 1;
        repeat (8) @(negedge rclk);
        rrst = 0;
        repeat (50) @(posedge rclk);
        resync = 0;
        repeat (2000) @(posedge rclk);

        // write side reset in mid-traffic
        resync = 1;
        @(negedge wclk) wrst = 1;
        repeat (8) @(negedge wclk);
        wrst = 0;
        repeat (50) @(posedge rclk);
        resync = 0;
        repeat (2000) @(posedge rclk);

        // write side reset with room in the FIFO, so that a write is
        // offered in the first cycle of wrst
        sparse = 1;
        repeat (200) @(posedge rclk);
        resync = 1;
        repeat (4) begin
            @(negedge wclk) wrst = 1;
            repeat (8) @(negedge wclk);
            wrst = 0;
            repeat (50) @(posedge rclk);
        end
        sparse = 0;
        repeat (50) @(posedge rclk);
        resync = 0;
        repeat (2000) @(posedge rclk);

        // write reset with the write clock stopped, the reset asserted
        // without a clock as a reset synchroniser does, and the write
        // pointer away from zero so that a stale copy of it shows
        do @(negedge wclk); while (dut.wbin == 0);
        wclk_on = 0;
        #100 wrst = 1;
        repeat (50) @(posedge rclk);
        wclk_on = 1;
        repeat (8) @(negedge wclk);
        wrst = 0;
        resync = 1;
        repeat (50) @(posedge rclk);
        resync = 0;
        repeat (1000) @(posedge rclk);

        // read reset with the read clock stopped
        do @(negedge rclk); while (dut.rbin == 0);
        rclk_on = 0;
        #100 rrst = 1;
        repeat (50) @(posedge wclk);
        rclk_on = 1;
        repeat (8) @(negedge rclk);
        rrst = 0;
        resync = 1;
        repeat (50) @(posedge rclk);
        resync = 0;
        repeat (1000) @(posedge rclk);

        for (int check = 0; check < 4; check++)
            if (level_misses[check] != 0)
                $display("FAIL %s: %0d cycles", level_checks[check], level_misses[check]);
        if (read < 5000) begin
            $display("FAIL only %0d words read", read);
            errors++;
        end
        if (errors == 0)
            $display("PASS async_fifo: %0d written, %0d read", written, read);
        else
            $display("FAIL async_fifo: %0d errors", errors);
        $finish;
    end

endmodule
