// ===========================================================================
// tb_frontend.sv : front end against model files
// ===========================================================================

module tb_frontend;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               in_valid = 1'b0;
    logic               in_disc = 1'b0;
    logic [11:0]        in_i = '0, in_q = '0;
    logic [23:0]        in_time = '0;
    logic               freeze = 1'b0, zero = 1'b0;
    logic               track_flag = 1'b0, restart_flag = 1'b0;
    logic               lock_valid, lock_track = 1'b0, restart = 1'b0;
    logic [15:0]        lock_index, restart_at = '0;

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
        .in_disc       (in_disc),
        .in_i          (in_i),
        .in_q          (in_q),
        .in_time       (in_time),
        .freq_load     (1'b0),
        .freq_next     ('0),
        .freq_at       ('0),
        .cfg_iq_freeze (freeze),
        .cfg_iq_zero   (zero),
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
    // Stimulus
    // -----------------------------------------------------------------------

    // input.txt holds one sample a line: freeze, zero, track entry and
    // restart decided at the sample, I and Q codes in hex
    int    input_file, output_file, term_file, final_file, shift_file;
    int    busy, seed, count;
    string folder;

    initial begin
        int          fields, f, z, t, r;
        logic [11:0] code_i, code_q;

        if (!$value$plusargs("dir=%s", folder)) folder = ".";
        if (!$value$plusargs("busy=%d", busy)) busy = 80;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        input_file  = $fopen({folder, "/input.txt"}, "r");
        output_file = $fopen({folder, "/rtl_fe.txt"}, "w");
        term_file   = $fopen({folder, "/rtl_terms.txt"}, "w");
        shift_file  = $fopen({folder, "/rtl_shift.txt"}, "w");
        if (input_file == 0 || output_file == 0 || term_file == 0 || shift_file == 0) begin
            $display("TB ERROR files could not be opened in %s", folder);
            $finish;
        end

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        count = 0;
        while (!$feof(input_file)) begin
            fields = $fscanf(input_file, "%d %d %d %d %h %h\n", f, z, t, r,
                             code_i, code_q);
            if (fields != 6)
                break;
            while ($urandom(seed) % 100 >= busy) begin
                seed = seed + 1;
                in_valid <= 1'b0;
                @(posedge clk);
            end
            seed     = seed + 1;
            in_valid <= 1'b1;
            in_i     <= code_i;
            in_q     <= code_q;
            in_time  <= 24'(count);
            freeze   <= f[0];
            zero     <= z[0];
            track_flag   <= t[0];
            restart_flag <= r[0];
            count++;
            @(posedge clk);
        end
        in_valid <= 1'b0;
        repeat (40) @(posedge clk);
        final_file = $fopen({folder, "/rtl_final.txt"}, "w");
        $fwrite(final_file, "%0d %0d %0d %0d\n", iq_gain, iq_phase, dc_i, dc_q);
        $fclose(final_file);
        $fclose(output_file);
        $fclose(term_file);
        $fclose(shift_file);
        $display("TB DONE samples=%0d", count);
        $finish;
    end

    // -----------------------------------------------------------------------
    // Decision stage
    // -----------------------------------------------------------------------

    // The timing unit's decision stage is stood in for by a delay of 16
    // cycles. A lock change shows a cycle after its sample, as in timing.sv.
    localparam int STAGES = 16;
    logic [STAGES-1:0]       lane_valid = '0, lane_track = '0, lane_restart = '0;
    logic [STAGES-1:0][15:0] lane_index = '0;

    always @(posedge clk) begin
        lane_valid   <= {lane_valid[STAGES-2:0], in_valid && !rst};
        lane_track   <= {lane_track[STAGES-2:0], in_valid && track_flag};
        lane_restart <= {lane_restart[STAGES-2:0], in_valid && restart_flag};
        lane_index   <= {lane_index[STAGES-2:0], front.next_index};
        restart      <= lane_valid[STAGES-1] && lane_restart[STAGES-1];
        restart_at   <= lane_index[STAGES-1] + 16'd32;
        if (lane_valid[STAGES-1] && lane_track[STAGES-1])
            lock_track <= 1'b1;
        if (restart)
            lock_track <= 1'b0;
    end

    assign lock_valid = lane_valid[STAGES-1];
    assign lock_index = lane_index[STAGES-1];

    // -----------------------------------------------------------------------
    // Dumps
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (out_valid)
            $fwrite(output_file, "%0d %0d %0d\n", out_index, out_i, out_q);
        if (in_valid && !rst)
            $fwrite(shift_file, "%0d %0d\n", front.next_index, 17 - int'(front.gain));
        if (front.s1_valid)
            $fwrite(term_file, "%0d %0d %0d\n", front.s1_index,
                    front.gain_term, front.phase_term);
    end

endmodule
