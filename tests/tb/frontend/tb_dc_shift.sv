// ===========================================================================
// tb_dc_shift.sv : DC loop shift against lock-state port timing
// ===========================================================================

module tb_dc_shift;

    localparam int LINE = 24;               // longest input to decision-stage delay
    localparam int MAX_EVENTS     = 16;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               in_valid = 1'b0;
    logic [11:0]        in_i = '0, in_q = '0;
    logic [23:0]        in_time = '0;
    logic               freeze = 1'b0;

    logic               lock_valid;
    logic [15:0]        lock_index;
    logic               lock_track = 1'b0;
    logic               restart = 1'b0;
    logic [15:0]        restart_at = '0;

    logic               out_valid, out_disc;
    logic signed [15:0] out_i, out_q;
    logic [23:0]        out_time, freq_word;
    logic [15:0]        out_index, next_index;
    logic signed [15:0] iq_gain, iq_phase, dc_i, dc_q;

    always #5 clk = ~clk;

    frontend front (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (in_valid),
        .in_disc       (1'b0),
        .in_i          (in_i),
        .in_q          (in_q),
        .in_time       (in_time),
        .freq_load     (1'b0),
        .freq_next     ('0),
        .freq_at       ('0),
        .cfg_iq_freeze (freeze),
        .cfg_iq_zero   (1'b1),
        .lock_valid    (lock_valid),
        .lock_index    (lock_index),
        .lock_track    (lock_track),
        .restart       (restart),
        .restart_at    (restart_at),
        .out_valid     (out_valid),
        .out_disc      (out_disc),
        .out_i         (out_i),
        .out_q         (out_q),
        .out_time      (out_time),
        .out_index     (out_index),
        .freq_word     (freq_word),
        .next_index    (next_index),
        .iq_gain       (iq_gain),
        .iq_phase      (iq_phase),
        .dc_i          (dc_i),
        .dc_q          (dc_q)
    );

    // -----------------------------------------------------------------------
    // Events
    // -----------------------------------------------------------------------

    // events.txt, one a line: KIND SAMPLE, acting in the cycle after the
    // decision stage handles SAMPLE, as the timing unit's registers would
    localparam int TRACK_GAP    = 1;    // lock_track rises in a cycle without lock_valid
    localparam int TRACK_JOINED = 2;    // lock_track rises with the next sample's lock_valid
    localparam int TRACK_LOST   = 3;    // lock_track for one cycle with a restart
    localparam int RESTART      = 4;    // restart, restart_at = SAMPLE + 32
    localparam int LATE         = 5;    // restart_at five samples behind next_index
    localparam int RESET        = 6;    // rst before SAMPLE, whose index is then 0

    int kinds   [MAX_EVENTS];
    int samples [MAX_EVENTS];
    int events = 0;

    function automatic int kind_after(int n);
        for (int k = 0; k < events; k++)
            if (samples[k] == n)
                return kinds[k];
        return 0;
    endfunction

    // -----------------------------------------------------------------------
    // Decision stage stand-in
    // -----------------------------------------------------------------------

    int   in_sample = 0;
    int   base = 0;               // first sample after the last reset
    int   delay = 14;
    logic line_valid  [LINE];
    int   line_sample [LINE];
    logic drop_track = 1'b0;

    initial begin
        for (int k = 0; k < LINE; k++) line_valid[k] = 1'b0;
        if ($value$plusargs("delay=%d", delay) && (delay < 1 || delay > LINE)) begin
            $display("TB ERROR delay %0d outside 1 to %0d", delay, LINE);
            $finish;
        end
    end

    assign lock_valid = line_valid[delay - 1];
    assign lock_index = 16'(line_sample[delay - 1] - base);

    always @(posedge clk) begin
        line_valid[0]  <= in_valid && !rst;
        if (rst)
            for (int k = 1; k < LINE; k++) line_valid[k] <= 1'b0;
        line_sample[0] <= in_sample;
        for (int k = 1; k < LINE; k++) begin
            if (!rst)
                line_valid[k] <= line_valid[k - 1];
            line_sample[k] <= line_sample[k - 1];
        end
    end

    always @(posedge clk) begin
        restart    <= 1'b0;
        drop_track <= 1'b0;
        if (drop_track || rst)
            lock_track <= 1'b0;
        if (lock_valid && !rst) begin
            case (kind_after(line_sample[delay - 1]))
                TRACK_GAP, TRACK_JOINED: lock_track <= 1'b1;
                TRACK_LOST: begin
                    lock_track <= 1'b1;
                    drop_track <= 1'b1;
                    restart    <= 1'b1;
                    restart_at <= 16'(line_sample[delay - 1] - base + 32);
                end
                RESTART: begin
                    lock_track <= 1'b0;
                    restart    <= 1'b1;
                    restart_at <= 16'(line_sample[delay - 1] - base + 32);
                end
                LATE: begin
                    lock_track <= 1'b0;
                    restart    <= 1'b1;
                    restart_at <= next_index - 16'd5;
                end
                default: ;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    // input.txt holds one sample a line: freeze, I and Q codes in hex
    int    input_file, event_file, output_file, final_file;
    int    busy, seed, count;
    string folder;

    initial begin
        int          fields, f, kind, sample;
        logic [11:0] code_i, code_q;
        logic        gap;

        if (!$value$plusargs("dir=%s", folder)) folder = ".";
        if (!$value$plusargs("busy=%d", busy)) busy = 80;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        input_file  = $fopen({folder, "/input.txt"}, "r");
        event_file  = $fopen({folder, "/events.txt"}, "r");
        output_file = $fopen({folder, "/rtl_fe.txt"}, "w");
        if (input_file == 0 || event_file == 0 || output_file == 0) begin
            $display("TB ERROR files could not be opened in %s", folder);
            $finish;
        end
        while (!$feof(event_file)) begin
            fields = $fscanf(event_file, "%d %d\n", kind, sample);
            if (fields != 2)
                break;
            if (events == MAX_EVENTS) begin
                $display("TB ERROR more than %0d events", MAX_EVENTS);
                $finish;
            end
            kinds[events]   = kind;
            samples[events] = sample;
            events++;
        end
        $fclose(event_file);

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        count = 0;
        base = 0;
        gap = 1'b0;
        while (!$feof(input_file)) begin
            fields = $fscanf(input_file, "%d %h %h\n", f, code_i, code_q);
            if (fields != 3)
                break;
            // drain the pipeline, then reset the front end mid-stream
            if (kind_after(count) == RESET) begin
                in_valid <= 1'b0;
                repeat (30) @(posedge clk);
                rst <= 1'b1;
                repeat (4) @(posedge clk);
                rst <= 1'b0;
                base = count;
            end

            // a lock_track rise needs a bubble after its sample, or none
            while (gap || (kind_after(count - 1) != TRACK_JOINED
                           && $urandom(seed) % 100 >= busy)) begin
                gap = 1'b0;
                seed = seed + 1;
                in_valid <= 1'b0;
                @(posedge clk);
            end
            seed      = seed + 1;
            in_valid  <= 1'b1;
            in_i      <= code_i;
            in_q      <= code_q;
            in_time   <= 24'(count);
            in_sample <= count;
            freeze    <= f[0];
            gap = kind_after(count) == TRACK_GAP;
            count++;
            @(posedge clk);
        end
        in_valid <= 1'b0;
        repeat (40) @(posedge clk);
        final_file = $fopen({folder, "/rtl_final.txt"}, "w");
        $fwrite(final_file, "%0d %0d\n", dc_i, dc_q);
        $fclose(final_file);
        $fclose(output_file);
        $display("TB DONE samples=%0d", count);
        $finish;
    end

    // -----------------------------------------------------------------------
    // Dumps
    // -----------------------------------------------------------------------

    always @(posedge clk)
        if (out_valid)
            $fwrite(output_file, "%0d %0d %0d\n", out_index, out_i, out_q);

endmodule
