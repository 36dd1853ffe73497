// ============================================================================
// tb_estimator.sv : estimator unit testbench, file driven
// ============================================================================

`timescale 1ns / 1ps

module tb_estimator;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               fft_valid = 1'b0;
    logic               fft_first = 1'b0;
    logic signed [17:0] fft_re = '0;
    logic signed [17:0] fft_im = '0;
    logic [5:0]         gain = '0;
    logic [23:0]        timestamp = '0;
    logic [7:0]         sequence_number = '0;
    logic               track = 1'b0;
    logic               abort = 1'b0;
    logic               rec_full = 1'b0;
    logic               search = 1'b0;
    logic               guard_fail = 1'b0;

    logic               rec_valid;
    logic [71:0]        rec_data;
    logic               drop_event;
    logic               sym_done;
    logic               pilot_pass;
    logic [9:0]         pilot_snr;
    logic               shift_valid;
    logic signed [2:0]  shift;

    estimator dut (
        .clk             (clk),
        .rst             (rst),
        .fft_valid       (fft_valid),
        .fft_first       (fft_first),
        .fft_re          (fft_re),
        .fft_im          (fft_im),
        .gain            (gain),
        .timestamp       (timestamp),
        .sequence_number (sequence_number),
        .nco_bin         (7'd0),
        .track           (track),
        .abort           (abort),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_full        (rec_full),
        .drop_event      (drop_event),
        .search          (search),
        .guard_fail      (guard_fail),
        .sym_done        (sym_done),
        .pilot_pass      (pilot_pass),
        .pilot_snr       (pilot_snr),
        .shift_valid     (shift_valid),
        .shift           (shift)
    );

    always #5 clk = !clk;

    // ------------------------------------------------------------------------
    // Stimulus in, events out
    // ------------------------------------------------------------------------

    string  stimulus_name;
    string  events_name;
    integer stimulus;
    integer events;
    integer cycle;
    integer fields;
    integer unknown;
    logic [31:0] value [0:12];

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name)
            || !$value$plusargs("events=%s", events_name)) begin
            $display("tb_estimator: need +stimulus= and +events=");
            $fatal(1);
        end
        stimulus = $fopen(stimulus_name, "r");
        events   = $fopen(events_name, "w");
        if (stimulus == 0 || events == 0) begin
            $display("tb_estimator: cannot open %s or %s", stimulus_name, events_name);
            $fatal(1);
        end

        // reset
        repeat (20) @(negedge clk);
        rst = 1'b0;

        cycle   = 0;
        unknown = 0;
        while (!$feof(stimulus)) begin
            @(negedge clk);
            fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             value[0], value[1], value[2], value[3], value[4],
                             value[5], value[6], value[7], value[8], value[9],
                             value[10], value[11], value[12]);
            if (fields != 13) begin
                if (fields > 0 || !$feof(stimulus)) begin
                    $display("tb_estimator: bad stimulus line at cycle %0d", cycle);
                    $fatal(1);
                end
            end else begin
                fft_valid       = value[0][0];
                fft_first       = value[1][0];
                fft_re          = value[2][17:0];
                fft_im          = value[3][17:0];
                gain            = value[4][5:0];
                timestamp       = value[5][23:0];
                sequence_number = value[6][7:0];
                track           = value[7][0];
                search          = value[8][0];
                abort           = value[9][0];
                rec_full        = value[10][0];
                rst             = value[11][0];
                guard_fail      = value[12][0];
            end
            log_outputs();
            cycle = cycle + 1;
        end

        // flush
        fft_valid = 1'b0;
        fft_first = 1'b0;
        abort     = 1'b0;
        rec_full  = 1'b0;
        repeat (64) begin
            @(negedge clk);
            log_outputs();
            cycle = cycle + 1;
        end
        $fdisplay(events, "E %0d %0d", cycle, unknown);
        $fclose(events);
        $fclose(stimulus);
        $finish;
    end

    // outputs of this cycle beside the rec_full driven in it
    task automatic log_outputs();
        if ((^{rec_valid, drop_event, sym_done, pilot_pass, pilot_snr, shift_valid, shift}) === 1'bx)
            unknown = unknown + 1;
        if (rec_valid)
            $fdisplay(events, "R %0d %018h %0d", cycle, rec_data, rec_full);
        if (drop_event)
            $fdisplay(events, "X %0d", cycle);
        if (sym_done)
            $fdisplay(events, "D %0d %0d %0d %0d %0d", cycle, pilot_pass,
                      shift_valid, shift, pilot_snr);
    endtask

endmodule
