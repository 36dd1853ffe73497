// ===========================================================================
// tb_timing.sv : front end and timing against model files
// ===========================================================================

`timescale 1ns / 1ps

module tb_timing;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------

    string       directory;
    int          busy_percent;
    int          seed;
    int          guard64;
    int          early;
    int          gain;
    int          late;
    int          deadline;

    initial begin
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        if (!$value$plusargs("busy=%d", busy_percent))
            busy_percent = 70;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("guard64=%d", guard64))
            guard64 = 0;
        if (!$value$plusargs("early=%d", early))
            early = 4;
        if (!$value$plusargs("gain=%d", gain))
            gain = 32;
        if (!$value$plusargs("late=%d", late))
            late = 0;
        if (!$value$plusargs("deadline=%d", deadline))
            deadline = -1;
    end

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    logic               smp_valid, smp_disc;
    logic [11:0]        smp_i, smp_q;
    logic [23:0]        smp_time;

    logic               freq_load;
    logic [23:0]        freq_next, freq_word;
    logic [15:0]        freq_at, fe_next_index;
    logic               fe_valid, fe_disc;
    logic signed [15:0] fe_i, fe_q;
    logic [23:0]        fe_time;
    logic [15:0]        fe_index;

    logic               win_valid, win_first;
    logic signed [15:0] win_i, win_q;
    logic               desc_push, desc_track, desc_search;
    logic [23:0]        desc_time;
    logic [5:0]         desc_gain;
    logic [7:0]         desc_sequence;
    logic               loss_clear, loss_abort;
    logic [7:0]         loss_clear_sequence, loss_abort_sequence;

    logic               result_valid, result_pilot_pass, result_shift_valid;
    logic [7:0]         result_sequence;
    logic signed [2:0]  result_shift;
    logic               guard_valid, guard_pass;
    logic [7:0]         guard_sequence;

    logic [5:0]         gain_word;
    logic               gain_strobe, loss_event;
    logic [1:0]         lock_state;
    logic               smp_valid_t, restart_pulse, lock_waiting, guard_short, upcoming_valid;
    logic [1:0]         lock_code;
    logic [15:0]        smp_index, restart_at, upcoming_boundary;
    logic [14:0]        smp_power;

    frontend front (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (smp_valid),
        .in_disc    (smp_disc),
        .in_i       (smp_i),
        .in_q       (smp_q),
        .in_time    (smp_time),
        .freq_load  (freq_load),
        .freq_next  (freq_next),
        .freq_at    (freq_at),
        .freq_lock  (lock_code != 2'd0 || lock_waiting),
        .freq_guard64 (guard_short),
        .cfg_iq_freeze (1'b0),
        .cfg_iq_zero   (1'b0),
        .out_valid  (fe_valid),
        .out_disc   (fe_disc),
        .out_i      (fe_i),
        .out_q      (fe_q),
        .out_time   (fe_time),
        .out_index  (fe_index),
        .freq_word  (freq_word),
        .next_index (fe_next_index),
        /* verilator lint_off PINCONNECTEMPTY */
        .iq_gain    (),
        .iq_phase   (),
        .dc_i       (),
        .dc_q       ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    logic        level_valid, level_floor;
    logic [15:0] level_index;
    logic [4:0]  level_octave;

    timing unit (
        .clk                 (clk),
        .rst                 (rst),
        .fe_valid            (fe_valid),
        .fe_disc             (fe_disc),
        .fe_i                (fe_i),
        .fe_q                (fe_q),
        .fe_time             (fe_time),
        .fe_index            (fe_index),
        .fe_next_index       (fe_next_index),
        .capture_loss        (1'b0),
        .cfg_guard64         (guard64[0]),
        .cfg_early           (early[2:0]),
        .cfg_enable          (1'b1),
        .gain_code           (gain_word),
        .cfg_auto            (1'b0),
        .level_valid         (level_valid),
        .level_index         (level_index),
        .level_octave        (level_octave),
        .level_floor         (level_floor),
        .freq_load           (freq_load),
        .freq_next           (freq_next),
        .freq_at             (freq_at),
        .win_valid           (win_valid),
        .win_first           (win_first),
        .win_i               (win_i),
        .win_q               (win_q),
        .desc_push           (desc_push),
        .desc_time           (desc_time),
        .desc_gain           (desc_gain),
        .desc_sequence       (desc_sequence),
        .desc_track          (desc_track),
        .desc_search         (desc_search),
        .loss_clear          (loss_clear),
        .loss_clear_sequence (loss_clear_sequence),
        .loss_abort          (loss_abort),
        .loss_abort_sequence (loss_abort_sequence),
        .result_valid        (result_valid),
        .result_sequence     (result_sequence),
        .result_pilot_pass   (result_pilot_pass),
        .result_shift_valid  (result_shift_valid),
        .result_shift        (result_shift),
        .guard_valid         (guard_valid),
        .guard_sequence      (guard_sequence),
        .guard_pass          (guard_pass),
        .smp_valid           (smp_valid_t),
        .smp_index           (smp_index),
        .smp_power           (smp_power),
        .restart_pulse       (restart_pulse),
        .restart_at          (restart_at),
        .lock_code           (lock_code),
        .lock_waiting        (lock_waiting),
        .guard_short         (guard_short),
        .upcoming_valid      (upcoming_valid),
        .upcoming_boundary   (upcoming_boundary),
        .lock_state          (lock_state),
        .loss_event          (loss_event)
    );

    agc gain_control (
        .clk            (clk),
        .rst            (rst),
        .smp_valid      (smp_valid_t),
        .smp_index      (smp_index),
        .smp_power      (smp_power),
        .restart        (restart_pulse),
        .restart_epoch  (restart_at),
        .locked         (lock_code != 2'd0 || lock_waiting),
        .guard64        (guard_short),
        .boundary_valid (upcoming_valid),
        .boundary       (upcoming_boundary),
        .cfg_gain       (gain[5:0]),
        .cfg_auto       (1'b0),
        .cfg_target     (8'd30),
        .gain_word      (gain_word),
        .gain_strobe    (gain_strobe),
        .level_valid    (level_valid),
        .level_index    (level_index),
        .level_octave   (level_octave),
        .level_floor    (level_floor)
    );

    // -----------------------------------------------------------------------
    // Stimulus and results from the model
    // -----------------------------------------------------------------------

    localparam int MAX_SAMPLES = 1 << 18;
    localparam int MAX_WINDOWS = 512;

    logic [24:0] samples [0:MAX_SAMPLES-1];
    logic [4:0]  results [0:MAX_WINDOWS-1];
    int          sample_count, result_count;

    int fe_file, window_file, word_file, state_file, loss_file, guard_file, scale_file;

    initial begin
        int    file, code;
        int    disc, code_i, code_q, good, valid, shift;
        string path;

        path = {directory, "/input.txt"};
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        sample_count = 0;
        while (!$feof(file)) begin
            code = $fscanf(file, "%d %h %h\n", disc, code_i, code_q);
            if (code == 3) begin
                samples[sample_count] = {disc[0], code_i[11:0], code_q[11:0]};
                sample_count++;
            end
        end
        $fclose(file);

        path = {directory, "/results.txt"};
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        result_count = 0;
        while (!$feof(file)) begin
            code = $fscanf(file, "%d %d %d\n", good, valid, shift);
            if (code == 3) begin
                results[result_count] = {good[0], valid[0], shift[2:0]};
                result_count++;
            end
        end
        $fclose(file);

        fe_file     = $fopen({directory, "/rtl_fe.txt"}, "w");
        window_file = $fopen({directory, "/rtl_windows.txt"}, "w");
        word_file   = $fopen({directory, "/rtl_words.txt"}, "w");
        state_file  = $fopen({directory, "/rtl_states.txt"}, "w");
        loss_file   = $fopen({directory, "/rtl_losses.txt"}, "w");
        guard_file  = $fopen({directory, "/rtl_guards.txt"}, "w");
        scale_file  = $fopen({directory, "/rtl_scales.txt"}, "w");
    end

    // -----------------------------------------------------------------------
    // Sample driver with bubbles
    // -----------------------------------------------------------------------

    int sent;

    initial begin
        sent      = 0;
        smp_valid = 1'b0;
        smp_disc  = 1'b0;
        smp_i     = '0;
        smp_q     = '0;
        smp_time  = '0;
        void'($urandom(seed));
        repeat (20) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);
        while (sent < sample_count) begin
            @(posedge clk);
            if ($urandom_range(99) < busy_percent) begin
                smp_valid <= 1'b1;
                smp_disc  <= samples[sent][24];
                smp_i     <= samples[sent][23:12];
                smp_q     <= samples[sent][11:0];
                smp_time  <= 24'(sent);
                sent++;
            end else begin
                smp_valid <= 1'b0;
                smp_disc  <= 1'($urandom);
                smp_i     <= 12'($urandom);
                smp_q     <= 12'($urandom);
                smp_time  <= 24'($urandom);
            end
        end
        @(posedge clk);
        smp_valid <= 1'b0;
        repeat (200) @(posedge clk);
        $fclose(fe_file);
        $fclose(window_file);
        $fclose(word_file);
        $fclose(state_file);
        $fclose(loss_file);
        $fclose(guard_file);
        $fclose(scale_file);
        $display("DONE %0d samples", sent);
        $finish;
    end

    // -----------------------------------------------------------------------
    // Estimator stand-in: the result of window k follows the end of window k+1
    // -----------------------------------------------------------------------
    // With +deadline=D the result is given in the very cycle in which the
    // timing unit takes sample b(k+2) + D, the first boundary after window
    // k+1. The unit reads it at b(k+2) + 96, so D = 95 is the last sample in
    // time and D = 96 is one sample late.

    int          windows_done, delivered, countdown, window_samples;
    logic        timed_valid, aligned, armed, waiting;
    logic [15:0] target;

    assign aligned      = deadline >= 0;
    assign result_valid = aligned ? armed && unit.s_valid && unit.n == target : timed_valid;

    always_ff @(posedge clk) begin
        timed_valid <= 1'b0;
        if (rst) begin
            windows_done   <= 0;
            delivered      <= 0;
            countdown      <= -1;
            window_samples <= 0;
            armed          <= 1'b0;
            waiting        <= 1'b0;
        end else begin
            if (win_valid) begin
                if (window_samples == 1023) begin
                    windows_done <= windows_done + 1;
                    if (windows_done >= 1 && delivered < windows_done) begin
                        countdown <= aligned ? -1 : late + $urandom_range(40);
                        waiting   <= aligned;
                    end
                end
                window_samples <= win_first ? 1 : window_samples + 1;
                if (win_first && window_samples != 0 && window_samples != 1024)
                    $display("FAIL window cut short after %0d samples", window_samples);
            end
            if (countdown == 0 || (waiting && unit.boundary_now)) begin
                result_sequence    <= 8'(delivered);
                result_pilot_pass  <= results[delivered][4];
                result_shift_valid <= results[delivered][3];
                result_shift       <= results[delivered][2:0];
            end
            if (countdown == 0) begin
                timed_valid <= 1'b1;
                delivered   <= delivered + 1;
            end
            if (countdown >= 0)
                countdown <= countdown - 1;
            if (waiting && unit.boundary_now) begin
                waiting <= 1'b0;
                armed   <= 1'b1;
                target  <= unit.n + 16'(deadline);
            end
            if (result_valid && aligned) begin
                armed     <= 1'b0;
                delivered <= delivered + 1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Logs
    // -----------------------------------------------------------------------

    // A restart shows on lock_state a cycle after its sample, so its sample
    // is taken when it is decided
    logic [1:0]  state_seen = 2'd0;
    logic [15:0] restart_index;

    always @(posedge clk) begin
        if (!rst) begin
            if (fe_valid)
                $fwrite(fe_file, "%0d %0d %0d\n", fe_index, fe_i, fe_q);
            if (front.take)
                $fwrite(word_file, "%0d %0d\n", front.index, $signed(front.pending_word));
            if (desc_push)
                $fwrite(window_file, "%0d %0d %0d %0d %0d\n", desc_time, desc_gain,
                        desc_sequence, desc_track, desc_search);
            if (unit.restart_now && !unit.restart)
                restart_index = unit.restart_base;
            if (lock_state != state_seen) begin
                $fwrite(state_file, "%0d %0d\n",
                        lock_state == 2'd0 ? restart_index : unit.last_index, lock_state);
                state_seen = lock_state;
            end
            if (loss_clear || loss_abort)
                $fwrite(loss_file, "%0d %0d %0d %0d %0d\n", restart_index,
                        loss_clear, loss_clear_sequence, loss_abort, loss_abort_sequence);
            if (guard_valid)
                $fwrite(guard_file, "%0d %0d\n", guard_sequence, guard_pass);
            if (unit.restart && unit.scale_restart != unit.scale)
                $fwrite(scale_file, "%0d %0d\n", 16'(unit.restart_epoch - 16'd32),
                        unit.scale_restart);
        end
    end

endmodule
