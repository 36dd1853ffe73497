// ============================================================================
// cdc_pulse_tb.sv : pulse crossing count and reset checks
// ============================================================================

`timescale 1ns/1ps

module cdc_pulse_tb;

    logic src_clk = 0, dst_clk = 0;
    logic src_rst = 1, dst_rst = 1;
    logic src_pulse = 0;
    logic dst_pulse;

    cdc_pulse dut (.*);

    always #5.2 src_clk = ~src_clk;
    always #5.95 dst_clk = ~dst_clk;

    int errors = 0;
    int sent = 0;
    int received = 0;

    always @(posedge dst_clk)
        if (dst_pulse) received++;

    // Pulses far apart
    task automatic send(input int count);
        repeat (count) begin
            @(negedge src_clk) src_pulse = 1;
            @(negedge src_clk) src_pulse = 0;
            if (!src_rst) sent++;
            repeat (16) @(negedge src_clk);
        end
    endtask

    task automatic check(input string phase);
        repeat (20) @(negedge dst_clk);
        if (received != sent) begin
            $display("FAIL %s: %0d pulses received, %0d sent outside a source reset", phase, received, sent);
            errors++;
            received = sent;
        end
    endtask

    // Source reset held for 16 clk_ref cycles, as the controller does
    task automatic source_reset;
        @(negedge src_clk) src_rst = 1;
        #667;
        @(negedge src_clk) src_rst = 0;
    endtask

    initial begin
        repeat (20) @(negedge src_clk);
        src_rst = 0;
        dst_rst = 0;
        repeat (20) @(negedge dst_clk);

        send(5);
        check("pulses");

        // source reset with the toggle at 1
        source_reset();
        check("source reset after an odd count");

        // odd count while the destination is in reset, then a source reset
        @(negedge dst_clk) dst_rst = 1;
        send(3);
        repeat (10) @(negedge dst_clk);
        dst_rst = 0;
        received = 0;
        sent = 0;
        repeat (10) @(negedge dst_clk);
        source_reset();
        check("source reset after pulses in destination reset");

        // source reset with the toggle at 0
        source_reset();
        check("source reset after an even count");

        send(4);
        check("pulses after the resets");

        if (errors == 0)
            $display("PASS cdc_pulse");
        else
            $display("FAIL cdc_pulse: %0d errors", errors);
        $finish;
    end

endmodule
