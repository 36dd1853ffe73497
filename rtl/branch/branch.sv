// ===========================================================================
// branch.sv : one receive branch, samples to carrier records
// ===========================================================================

module branch #(
    parameter int BRANCH = 0
) (
    input  logic        clk_dp,
    input  logic        rst_request,
    input  logic [23:0] time_now,

    input  logic        smp_valid,
    input  logic        smp_disc,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        capture_loss,

    input  logic        cfg_guard64,
    input  logic [2:0]  cfg_early,
    input  logic        cfg_enable,
    input  logic [5:0]  cfg_gain,
    input  logic        cfg_agc_auto,
    input  logic [7:0]  cfg_agc_target,
    input  logic        cfg_iq_freeze,
    input  logic        cfg_iq_zero,

    output logic        rec_valid,
    output logic [71:0] rec_data,
    input  logic        rec_full,

    output logic [5:0]  gain_word,
    output logic        gain_strobe,
    output logic [1:0]  lock_state,
    output logic [23:0] freq_word,
    output logic        loss_event,
    output logic [15:0] restart_count,
    output logic [15:0] slip_count,
    output logic [9:0]  pilot_snr,
    output logic [15:0] iq_gain,
    output logic [15:0] iq_phase,
    output logic [15:0] dc_i,
    output logic [15:0] dc_q
);

    localparam int DEPTH = 4;

    // -----------------------------------------------------------------------
    // Reset copies
    // -----------------------------------------------------------------------

    // Each unit takes its own two-stage copy of the reset request, placed
    // among its loads, because one register drove the whole branch's reset
    // net across the branch's region. Every copy has the depth of the other
    // copies of the same request, so the whole branch leaves reset in one
    // cycle with the capture and the combiner's record FIFO.
    logic rst_branch;
    logic rst_front;
    logic rst_gain;
    logic rst_timing;
    logic rst_transform;
    logic rst_estimate;

    reset_pipe branch_pipe    (.clk(clk_dp), .rst_in(rst_request), .rst_out(rst_branch));
    reset_pipe front_pipe     (.clk(clk_dp), .rst_in(rst_request), .rst_out(rst_front));
    reset_pipe gain_pipe      (.clk(clk_dp), .rst_in(rst_request), .rst_out(rst_gain));
    reset_pipe timing_pipe    (.clk(clk_dp), .rst_in(rst_request), .rst_out(rst_timing));
    reset_pipe transform_pipe (.clk(clk_dp), .rst_in(rst_request), .rst_out(rst_transform));
    reset_pipe estimate_pipe  (.clk(clk_dp), .rst_in(rst_request), .rst_out(rst_estimate));

    // -----------------------------------------------------------------------
    // Branch status for the host
    // -----------------------------------------------------------------------

    logic restart_event;
    logic slip_event;

    always_ff @(posedge clk_dp) begin
        if (rst_branch) begin
            restart_count <= '0;
            slip_count    <= '0;
        end else begin
            if (restart_event)
                restart_count <= restart_count + 1'b1;
            if (slip_event)
                slip_count <= slip_count + 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Front end
    // -----------------------------------------------------------------------

    logic               freq_load;
    logic [23:0]        freq_next;
    logic [15:0]        freq_at, fe_index, fe_next_index;
    logic               fe_valid, fe_disc;
    logic signed [15:0] fe_i, fe_q;
    logic [23:0]        fe_time;

    frontend front (
        .clk        (clk_dp),
        .rst        (rst_front),
        .in_valid   (smp_valid),
        .in_disc    (smp_disc),
        .in_i       (smp_i),
        .in_q       (smp_q),
        .in_time    (time_now),
        .freq_load  (freq_load),
        .freq_next  (freq_next),
        .freq_at    (freq_at),
        .cfg_iq_freeze (cfg_iq_freeze),
        .cfg_iq_zero   (cfg_iq_zero),
        .out_valid  (fe_valid),
        .out_disc   (fe_disc),
        .out_i      (fe_i),
        .out_q      (fe_q),
        .out_time   (fe_time),
        .out_index  (fe_index),
        .freq_word  (freq_word),
        .next_index (fe_next_index),
        .iq_gain    (iq_gain),
        .iq_phase   (iq_phase),
        .dc_i       (dc_i),
        .dc_q       (dc_q)
    );

    // -----------------------------------------------------------------------
    // Timing
    // -----------------------------------------------------------------------

    logic               win_valid, win_first;
    logic signed [15:0] win_i, win_q;
    logic               desc_push, desc_track, desc_search;
    logic [23:0]        desc_time;
    logic [5:0]         desc_gain;
    logic [7:0]         desc_sequence;
    logic               loss_clear, loss_abort;
    logic [7:0]         loss_clear_sequence, loss_abort_sequence;
    logic               result_valid;
    logic [7:0]         result_sequence;
    logic               guard_valid, guard_pass;
    logic [7:0]         guard_sequence;
    logic               sym_done, pilot_pass, shift_valid;
    logic signed [2:0]  shift;
    logic               smp_valid_t, restart_pulse, lock_waiting, guard_short, boundary_valid;
    logic [1:0]         lock_code;
    logic [15:0]        smp_index, restart_at, boundary;
    logic [14:0]        smp_power;
    logic               level_valid, level_floor;
    logic [15:0]        level_index;
    logic [4:0]         level_octave;

    timing unit (
        .clk                 (clk_dp),
        .rst                 (rst_timing),
        .fe_valid            (fe_valid),
        .fe_disc             (fe_disc),
        .fe_i                (fe_i),
        .fe_q                (fe_q),
        .fe_time             (fe_time),
        .fe_index            (fe_index),
        .fe_next_index       (fe_next_index),
        .capture_loss        (capture_loss),
        .cfg_guard64         (cfg_guard64),
        .cfg_early           (cfg_early),
        .cfg_enable          (cfg_enable),
        .gain_code           (gain_word),
        .cfg_auto            (cfg_agc_auto),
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
        .result_pilot_pass   (pilot_pass),
        .result_shift_valid  (shift_valid),
        .result_shift        (shift),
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
        .upcoming_valid      (boundary_valid),
        .upcoming_boundary   (boundary),
        .lock_state          (lock_state),
        .loss_event          (loss_event),
        .restart_event       (restart_event),
        .slip_event          (slip_event)
    );

    // -----------------------------------------------------------------------
    // Gain word
    // -----------------------------------------------------------------------

    agc gain (
        .clk            (clk_dp),
        .rst            (rst_gain),
        .smp_valid      (smp_valid_t),
        .smp_index      (smp_index),
        .smp_power      (smp_power),
        .restart        (restart_pulse),
        .restart_epoch  (restart_at),
        // Formed here from the timing unit's registers, so that the unit's
        // own lock decode carries no load outside it
        .locked         (lock_code != 2'd0 || lock_waiting),
        .guard64        (guard_short),
        .boundary_valid (boundary_valid),
        .boundary       (boundary),
        .cfg_gain       (cfg_gain),
        .cfg_auto       (cfg_agc_auto),
        .cfg_target     (cfg_agc_target),
        .gain_word      (gain_word),
        .gain_strobe    (gain_strobe),
        .level_valid    (level_valid),
        .level_index    (level_index),
        .level_octave   (level_octave),
        .level_floor    (level_floor)
    );

    // -----------------------------------------------------------------------
    // FFT
    // -----------------------------------------------------------------------

    logic               out_valid, out_first;
    logic signed [17:0] out_re, out_im;
    logic               fft_valid, fft_first;
    logic signed [17:0] fft_re, fft_im;

    fft1024 transform (
        .clk       (clk_dp),
        .rst       (rst_transform),
        .in_valid  (win_valid),
        .in_first  (win_first),
        .in_re     (win_i),
        .in_im     (win_q),
        .out_valid (out_valid),
        .out_first (out_first),
        .out_re    (out_re),
        .out_im    (out_im)
    );

    // Registered once, because the FFT and the estimator can be placed far
    // apart and the estimator decodes fft_first in its first cycle
    always_ff @(posedge clk_dp) begin
        fft_valid <= !rst_branch && out_valid;
        fft_first <= out_first;
        fft_re    <= out_re;
        fft_im    <= out_im;
    end

    // -----------------------------------------------------------------------
    // Descriptor FIFO, window start to first FFT output
    // -----------------------------------------------------------------------

    logic [DEPTH-1:0]       entry_valid, entry_track, entry_search, entry_abort;
    logic [DEPTH-1:0][23:0] entry_time;
    logic [DEPTH-1:0][5:0]  entry_gain;
    logic [DEPTH-1:0][7:0]  entry_sequence;
    logic [DEPTH-1:0][6:0]  entry_nco;
    logic [1:0]             head, tail;
    logic                   pop;

    assign pop = fft_valid && fft_first;

    always_ff @(posedge clk_dp) begin
        if (rst_branch) begin
            entry_valid <= '0;
            head        <= '0;
            tail        <= '0;
        end else begin
            if (pop) begin
                entry_valid[head] <= 1'b0;
                head              <= head + 2'd1;
            end
            if (desc_push) begin
                entry_valid[tail]    <= 1'b1;
                entry_time[tail]     <= desc_time;
                entry_gain[tail]     <= desc_gain;
                entry_sequence[tail] <= desc_sequence;
                entry_nco[tail]      <= freq_word[16:10];
                entry_track[tail]    <= desc_track;
                entry_search[tail]   <= desc_search;
                entry_abort[tail]    <= 1'b0;
                tail                 <= tail + 2'd1;
                if (loss_clear && loss_clear_sequence == desc_sequence) begin
                    entry_track[tail]  <= 1'b0;
                    entry_search[tail] <= 1'b0;
                end
            end
            for (int e = 0; e < DEPTH; e++) begin
                if (entry_valid[e] && loss_clear && entry_sequence[e] == loss_clear_sequence) begin
                    entry_track[e]  <= 1'b0;
                    entry_search[e] <= 1'b0;
                end
                if (entry_valid[e] && loss_abort && entry_sequence[e] == loss_abort_sequence &&
                    !(pop && head == 2'(e)))
                    entry_abort[e] <= 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Symbol being sent and the results owed to timing
    // -----------------------------------------------------------------------

    logic [7:0]  current_sequence;
    logic [10:0] outputs;
    logic        abort_now, abort_hit_head;
    logic [1:0][7:0] owed;
    logic [1:0]  owed_count;

    assign abort_hit_head = loss_abort && pop && entry_sequence[head] == loss_abort_sequence;
    assign abort_now = (pop && (entry_abort[head] || abort_hit_head)) ||
                       (loss_abort && !pop && outputs != 11'd1024 &&
                        current_sequence == loss_abort_sequence);

    always_ff @(posedge clk_dp) begin
        if (rst_branch) begin
            outputs    <= 11'd1024;
            owed_count <= '0;
        end else begin
            if (pop) begin
                current_sequence <= entry_sequence[head];
                outputs          <= 11'd1;
            end else if (fft_valid && outputs != 11'd1024) begin
                outputs <= outputs + 11'd1;
            end

            case ({pop, sym_done})
                2'b10: begin
                    owed[owed_count[0]] <= entry_sequence[head];
                    owed_count          <= owed_count + 2'd1;
                end
                2'b01: begin
                    owed[0]    <= owed[1];
                    owed_count <= owed_count - 2'd1;
                end
                2'b11: begin
                    if (owed_count == 2'd2) begin
                        owed[0] <= owed[1];
                        owed[1] <= entry_sequence[head];
                    end else begin
                        owed[0] <= entry_sequence[head];
                    end
                end
                default: ;
            endcase
        end
    end

    assign result_valid    = sym_done;
    assign result_sequence = owed[0];

    // Guard test result, known after the window has left the FIFO
    logic       held_guard_valid, held_guard_pass;
    logic [7:0] held_guard_sequence;

    always_ff @(posedge clk_dp) begin
        if (rst_branch) begin
            held_guard_valid <= 1'b0;
        end else if (guard_valid) begin
            held_guard_valid    <= 1'b1;
            held_guard_sequence <= guard_sequence;
            held_guard_pass     <= guard_pass;
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk_dp) begin
        if (!rst_branch) begin
            if (desc_push && entry_valid[tail])
                $error("branch %0d: descriptor FIFO overflow", BRANCH);
            if (pop && !entry_valid[head])
                $error("branch %0d: FFT output with no descriptor", BRANCH);
            if (sym_done && owed_count == 2'd0)
                $error("branch %0d: estimator result with no symbol owed", BRANCH);
            if (pop && !sym_done && owed_count == 2'd2)
                $error("branch %0d: more than two estimator results owed", BRANCH);
        end
    end
`endif

    // -----------------------------------------------------------------------
    // Estimator
    // -----------------------------------------------------------------------

    // Estimator inputs registered
    // The abort and the descriptor fields are formed from the descriptor
    // FIFO in the same cycle as fft_first, and the FIFO can be placed far
    // from the estimator, so every estimator input takes one more register
    // and the FFT outputs are delayed with them to keep their alignment.
    logic               est_valid, est_first, est_track, est_search, est_abort;
    logic               est_guard_fail;
    logic signed [17:0] est_re, est_im;
    logic [5:0]         est_gain;
    logic [23:0]        est_time;
    logic [7:0]         est_sequence;
    logic [6:0]         est_nco;
    logic               head_cleared;

    assign head_cleared = loss_clear && loss_clear_sequence == entry_sequence[head];

    always_ff @(posedge clk_dp) begin
        est_valid    <= !rst_branch && fft_valid;
        est_first    <= fft_first;
        est_re       <= fft_re;
        est_im       <= fft_im;
        est_gain     <= entry_gain[head];
        est_time     <= entry_time[head];
        est_sequence <= entry_sequence[head];
        est_nco      <= entry_nco[head];
        est_track    <= entry_track[head] && !head_cleared;
        est_search   <= entry_search[head] && !head_cleared;
        est_abort    <= !rst_branch && abort_now;
        est_guard_fail <= !(held_guard_valid && held_guard_pass &&
                            held_guard_sequence == current_sequence);
    end

    estimator estimate (
        .clk             (clk_dp),
        .rst             (rst_estimate),
        .fft_valid       (est_valid),
        .fft_first       (est_first),
        .fft_re          (est_re),
        .fft_im          (est_im),
        .gain            (est_gain),
        .timestamp       (est_time),
        .sequence_number (est_sequence),
        .nco_bin         (est_nco),
        .track           (est_track),
        .abort           (est_abort),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_full        (rec_full),
        // A symbol dropped on rec_full shows up as the combiner's FIFO
        // overflow, so the estimator's own drop pulse is left open
        /* verilator lint_off PINCONNECTEMPTY */
        .drop_event      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .search          (est_search),
        .guard_fail      (est_guard_fail),
        .sym_done        (sym_done),
        .pilot_pass      (pilot_pass),
        .pilot_snr       (pilot_snr),
        .shift_valid     (shift_valid),
        .shift           (shift)
    );

endmodule
