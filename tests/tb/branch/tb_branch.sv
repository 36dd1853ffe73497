// ===========================================================================
// tb_branch.sv : branch wrapper against model files
// ===========================================================================

`timescale 1ns / 1ps

module tb_branch;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------

    string directory;
    int    busy_percent;
    int    seed;
    int    guard64;
    int    early;
    int    gain;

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
    end

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    logic        smp_valid, smp_disc;
    logic [11:0] smp_i, smp_q;
    logic [23:0] time_now;
    logic        rec_valid;
    logic [71:0] rec_data;
    logic [5:0]  gain_word;
    logic        gain_strobe, loss_event;
    logic [1:0]  lock_state;
    logic [23:0] freq_word;

    branch #(.BRANCH(0)) dut (
        .clk_dp       (clk),
        .rst_request  (rst),
        .time_now     (time_now),
        .smp_valid    (smp_valid),
        .smp_disc     (smp_disc),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .capture_loss (1'b0),
        .cfg_guard64  (guard64[0]),
        .cfg_early    (early[2:0]),
        .cfg_enable   (1'b1),
        .cfg_gain     (gain[5:0]),
        .cfg_agc_auto   (1'b0),
        .cfg_agc_target (8'd30),
        .cfg_iq_freeze (1'b0),
        .cfg_iq_zero   (1'b0),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_full     (1'b0),
        .gain_word    (gain_word),
        .gain_strobe  (gain_strobe),
        .lock_state   (lock_state),
        .freq_word    (freq_word),
        .loss_event   (loss_event),
        /* verilator lint_off PINCONNECTEMPTY */
        .iq_gain      (),
        .iq_phase     (),
        .dc_i         (),
        .dc_q         ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    localparam int MAX_SAMPLES = 1 << 18;

    logic [24:0] samples [0:MAX_SAMPLES-1];
    int          sample_count;
    int          fe_file, window_file, word_file, state_file, loss_file, record_file;
    int          guard_file, scale_file;
    int          fft_file;

    initial begin
        int    file, code, disc, code_i, code_q;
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

        fe_file     = $fopen({directory, "/rtl_fe.txt"}, "w");
        window_file = $fopen({directory, "/rtl_windows.txt"}, "w");
        word_file   = $fopen({directory, "/rtl_words.txt"}, "w");
        state_file  = $fopen({directory, "/rtl_states.txt"}, "w");
        loss_file   = $fopen({directory, "/rtl_losses.txt"}, "w");
        guard_file  = $fopen({directory, "/rtl_guards.txt"}, "w");
        scale_file  = $fopen({directory, "/rtl_scales.txt"}, "w");
        record_file = $fopen({directory, "/rtl_records.txt"}, "w");
        fft_file    = $fopen({directory, "/rtl_fft.txt"}, "w");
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
        time_now  = '0;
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
                time_now  <= 24'(sent);
                sent++;
            end else begin
                smp_valid <= 1'b0;
                smp_disc  <= 1'($urandom);
                smp_i     <= 12'($urandom);
                smp_q     <= 12'($urandom);
                time_now  <= 24'($urandom);
            end
        end
        @(posedge clk);
        smp_valid <= 1'b0;
        repeat (3000) @(posedge clk);
        $fclose(fe_file);
        $fclose(window_file);
        $fclose(word_file);
        $fclose(state_file);
        $fclose(loss_file);
        $fclose(guard_file);
        $fclose(scale_file);
        $fclose(record_file);
        $fclose(fft_file);
        $display("DONE %0d samples", sent);
        $finish;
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
            if (dut.fe_valid)
                $fwrite(fe_file, "%0d %0d %0d\n", dut.fe_index, dut.fe_i, dut.fe_q);
            if (dut.front.take)
                $fwrite(word_file, "%0d %0d\n", dut.front.index,
                        $signed(dut.front.pending_word));
            if (dut.desc_push)
                $fwrite(window_file, "%0d %0d %0d %0d %0d\n", dut.desc_time,
                        dut.desc_gain, dut.desc_sequence, dut.desc_track, dut.desc_search);
            if (dut.unit.restart_now && !dut.unit.restart)
                restart_index = dut.unit.restart_base;
            if (lock_state != state_seen) begin
                $fwrite(state_file, "%0d %0d\n",
                        lock_state == 2'd0 ? restart_index : dut.unit.last_index, lock_state);
                state_seen = lock_state;
            end
            if (dut.loss_clear || dut.loss_abort)
                $fwrite(loss_file, "%0d %0d %0d %0d %0d\n", restart_index,
                        dut.loss_clear, dut.loss_clear_sequence, dut.loss_abort,
                        dut.loss_abort_sequence);
            if (dut.guard_valid)
                $fwrite(guard_file, "%0d %0d\n", dut.guard_sequence, dut.guard_pass);
            if (dut.unit.restart && dut.unit.scale_restart != dut.unit.scale)
                $fwrite(scale_file, "%0d %0d\n", 16'(dut.unit.restart_epoch - 16'd32),
                        dut.unit.scale_restart);
            if (rec_valid)
                $fwrite(record_file, "%018h\n", rec_data);
            if (dut.fft_valid)
                $fwrite(fft_file, "%0d %0d %0d\n", dut.fft_first, dut.fft_re, dut.fft_im);
        end
    end

endmodule
