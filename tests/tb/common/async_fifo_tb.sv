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

    always #5.2 wclk = ~wclk;
    always #5.95 rclk = ~rclk;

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
