// ===========================================================================
// timing.sv : symbol timing, carrier loop, window and lock
// ===========================================================================

module timing (
    input  logic               clk,
    input  logic               rst,

    input  logic               fe_valid,
    input  logic               fe_disc,
    input  logic signed [15:0] fe_i,
    input  logic signed [15:0] fe_q,
    input  logic [23:0]        fe_time,
    input  logic [15:0]        fe_index,
    input  logic [15:0]        fe_next_index,

    input  logic               capture_loss,
    input  logic               cfg_guard64,
    input  logic [2:0]         cfg_early,
    input  logic               cfg_enable,
    input  logic [5:0]         gain_code,
    input  logic               cfg_auto,

    input  logic               level_valid,
    input  logic [15:0]        level_index,
    input  logic [4:0]         level_octave,
    input  logic               level_floor,

    output logic               freq_load,
    output logic [23:0]        freq_next,
    output logic [15:0]        freq_at,

    output logic               win_valid,
    output logic               win_first,
    output logic signed [15:0] win_i,
    output logic signed [15:0] win_q,

    output logic               desc_push,
    output logic [23:0]        desc_time,
    output logic [5:0]         desc_gain,
    output logic [7:0]         desc_sequence,
    output logic               desc_track,
    output logic               desc_search,

    output logic               loss_clear,
    output logic [7:0]         loss_clear_sequence,
    output logic               loss_abort,
    output logic [7:0]         loss_abort_sequence,

    input  logic               result_valid,
    input  logic [7:0]         result_sequence,
    input  logic               result_pilot_pass,
    input  logic               result_shift_valid,
    input  logic signed [2:0]  result_shift,

    output logic               guard_valid,
    output logic [7:0]         guard_sequence,
    output logic               guard_pass,

    output logic               smp_valid,
    output logic [15:0]        smp_index,
    output logic [14:0]        smp_power,
    output logic               restart_pulse,
    output logic [15:0]        restart_at,
    output logic [1:0]         lock_code,
    output logic               lock_waiting,
    output logic               guard_short,
    output logic               upcoming_valid,
    output logic [15:0]        upcoming_boundary,

    output logic [1:0]         lock_state,
    output logic               loss_event,
    output logic               restart_event,
    output logic               slip_event
);

    localparam logic [1:0] ACQUIRE = 2'd0;
    localparam logic [1:0] SEARCH  = 2'd1;
    localparam logic [1:0] TRACK   = 2'd2;

    localparam logic [15:0] PEAK_SPAN     = 16'd8;
    localparam logic [15:0] RESTART_HOLD  = 16'd32;
    localparam logic [15:0] FIRST_MARGIN  = 16'd128;
    localparam logic [15:0] RESULT_OFFSET = 16'd96;
    localparam logic [15:0] WINDOW        = 16'd1024;
    localparam logic signed [18:0] TAIL_EIGHTH = 19'sd7;
    localparam logic signed [4:0]  TAIL_MOVE  = 5'sd4;

    // -----------------------------------------------------------------------
    // Correlator
    // -----------------------------------------------------------------------

    logic               restart, restart_now;
    logic [15:0]        restart_epoch;
    logic               guard64;
    logic [2:0]         scale;
    logic signed [15:0] limit_high, limit_low;

    logic               s_valid, s_disc;
    logic signed [15:0] s_i, s_q;
    logic [23:0]        s_time;
    logic [15:0]        n, ahead_index;
    logic signed [20:0] s_metric;
    logic               s_good;
    logic signed [18:0] s_re, s_im;
    logic [14:0]        s_power;
    logic signed [11:0] s_product;
    logic [10:0]        s_square;

    guard_correlator correlator (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (fe_valid),
        .in_disc       (fe_disc),
        .in_i          (fe_i),
        .in_q          (fe_q),
        .in_time       (fe_time),
        .in_index      (fe_index),
        .guard64       (guard64),
        .scale         (scale),
        .limit_high    (limit_high),
        .limit_low     (limit_low),
        .restart       (restart),
        .restart_epoch (restart_epoch),
        .out_valid     (s_valid),
        .out_disc      (s_disc),
        .out_i         (s_i),
        .out_q         (s_q),
        .out_time      (s_time),
        .out_index     (n),
        .ahead_index   (ahead_index),
        .out_metric    (s_metric),
        .out_good      (s_good),
        .out_re        (s_re),
        .out_im        (s_im),
        .out_power     (s_power),
        .out_product   (s_product),
        .out_square    (s_square)
    );

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    logic [1:0]         state;
    logic               waiting;
    logic [15:0]        guard_length, symbol_length, near_limit;
    logic [15:0]        search_start, search_last;
    logic               search_active, search_done;

    logic signed [20:0] best_metric;
    logic [15:0]        best_index;
    logic               best_good;
    logic signed [18:0] best_re, best_im;
    logic [15:0]        cand_index;
    logic               cand_good, cand_strong;
    logic signed [18:0] cand_re, cand_im;

    logic [15:0]        next_boundary, boundary_plus, result_at;
    logic [15:0]        peak, peak_low, peak_high;
    logic               next_valid, boundary_valid, peak_valid, peak_active;
    logic [2:0]         measure_step;
    logic [15:0]        slip_word;
    logic [1:0]         place_step;
    logic [15:0]        acquire_base, end_index;
    logic               acquire_far;
    logic signed [9:0]  timing_error, error_filtered;
    logic [1:0]         bad, pilot_bad;
    logic [1:0]         searched;

    logic [2:0]         h_valid, h_track, h_second;
    logic [2:0]         h_guard_good, h_pilot_pass, h_shift_valid;
    logic [7:0]         h_sequence [0:2];

    logic               res_valid, res_pilot_pass, res_shift_valid;
    logic [7:0]         res_sequence;
    logic signed [2:0]  res_shift;
    logic               result_load;
    logic signed [23:0] result_word;

    logic signed [2:0]  integer_next;
    logic signed [23:0] fraction, fraction_next, fraction_symbol;
    logic signed [13:0] fraction_step;
    logic               angle_acquire;
    logic [1:0]         angle_step;

    logic               win_pending, win_active;
    logic [15:0]        win_start;
    logic [9:0]         win_count;
    logic [7:0]         symbol_count, win_sequence;
    logic               win_track, win_search;
    logic               last_valid, last_track, prev_valid, prev_track;
    logic [7:0]         last_sequence, prev_sequence;

    logic locked;
    assign locked     = (state != ACQUIRE) || waiting;
    assign lock_state = waiting ? ACQUIRE : state;

    // -----------------------------------------------------------------------
    // Angle
    // -----------------------------------------------------------------------

    logic               angle_start, angle_busy, angle_done;
    logic signed [15:0] angle;
    logic signed [23:0] angle_word;

    guard_angle cordic (
        .clk    (clk),
        .rst    (rst),
        .start  (angle_start),
        .cancel (restart),
        .re     (cand_re),
        .im     (cand_im),
        .busy   (angle_busy),
        .done   (angle_done),
        .angle  (angle)
    );

    assign angle_word = 24'(angle >>> 2);

    // -----------------------------------------------------------------------
    // Window stage, in step with the sample seen by the state machine
    // -----------------------------------------------------------------------

    logic       start_now, start_match, active_now, last_now, progress_after;
    logic [9:0] position;

    // The start index is compared one stage early. It is set at a boundary,
    // at least 60 samples before the window starts.
    always_ff @(posedge clk)
        start_match <= (ahead_index == win_start);

    assign start_now      = s_valid && !win_active && win_pending && !restart &&
                            start_match;
    assign active_now     = s_valid && (win_active || start_now);
    assign position       = start_now ? 10'd0 : win_count;
    assign last_now       = active_now && (position == 10'd1023);
    assign progress_after = (win_active && !(s_valid && position == 10'd1023)) ||
                            (start_now && !last_now);

    // -----------------------------------------------------------------------
    // Peak tracker
    // -----------------------------------------------------------------------

    logic               in_search, in_peak, first_search, first_peak;
    logic               peak_write, peak_first, pending_taken, peak_good;

    // The running maximum takes each sample one cycle late, so both metric
    // compares run from registers into registers. A sample is compared with
    // the held best and with the pending sample, and the pending decision of
    // the next cycle picks between the two results. Every bit of the choice
    // is gated by the write, to keep the enable of the best to one LUT.
    logic               pending_write, pending_first, pending_after_take;
    logic               above_best, above_pending;
    logic signed [20:0] pending_metric;
    logic [15:0]        pending_index;
    logic               pending_good;
    logic signed [18:0] pending_re, pending_im;

    // The search start is compared one stage early, as the window start is.
    // A search end moves it by one symbol in that cycle, so the moved value
    // is compared beside it, and a restart names a start far ahead.
    logic        search_here, search_moved, search_was_end, search_blocked;
    logic [15:0] search_start_moved;

    assign search_start_moved = search_start + symbol_length;

    assign first_search = !search_blocked
                          && (search_was_end ? search_moved : search_here);
    assign first_peak   = (n == peak_low);
    assign in_search    = !locked && (search_active || first_search);
    assign in_peak      = locked && peak_valid && (peak_active || first_peak);

    assign peak_write    = s_valid && !restart && (in_search || in_peak);
    assign peak_first    = (in_search && first_search) || (in_peak && first_peak);
    assign pending_taken = pending_first ||
                           (pending_after_take ? above_pending : above_best);
    assign peak_good     = pending_taken ? pending_good : best_good;

    always_ff @(posedge clk) begin
        pending_write      <= peak_write;
        pending_first      <= peak_write && peak_first;
        pending_after_take <= pending_taken;
        above_best         <= peak_write && (s_metric > best_metric);
        above_pending      <= peak_write && (s_metric > pending_metric);
        pending_metric     <= s_metric;
        pending_index      <= n;
        pending_good       <= s_good;
        pending_re         <= s_re;
        pending_im         <= s_im;

        if (pending_taken) begin
            best_metric <= pending_metric;
            best_index  <= pending_index;
            best_good   <= pending_good;
            best_re     <= pending_re;
            best_im     <= pending_im;
        end
    end

    // -----------------------------------------------------------------------
    // Decisions of this sample
    // -----------------------------------------------------------------------

    logic               search_end, measure_now, boundary_now, result_now;
    logic               restart_cycle, restart_sample, restart_boundary;
    logic signed [9:0]  delta, error_next;
    logic signed [4:0]  slip, pull;
    logic               oldest_bad, oldest_pilot_bad;
    logic [1:0]         bad_next, pilot_bad_next;
    logic               limit_now, limit_due;
    logic [1:0]         state_now;
    logic [2:0]         early;
    logic               search_flag;
    logic               window_late;

    assign search_end   = s_valid && in_search && (n == search_last);

    always_ff @(posedge clk) begin
        search_here    <= (ahead_index == search_start);
        search_moved   <= (ahead_index == search_start_moved);
        search_was_end <= search_end;
        search_blocked <= rst || restart;
    end

    assign measure_now  = s_valid && in_peak && (n == peak_high);

    // The boundary is compared a cycle early too. next_boundary is written
    // only while next_valid is low, and the cycle after a write blocks the
    // compare, so that no stale result can start a boundary.
    logic boundary_here, boundary_blocked;

    always_ff @(posedge clk) begin
        boundary_here    <= (ahead_index == next_boundary);
        boundary_blocked <= (place_step == 2'd3) || (measure_step == 3'd4);
    end

    assign boundary_now = s_valid && locked && next_valid && boundary_here &&
                          !boundary_blocked;

    // The result sample and the result's sequence are compared a cycle early,
    // from the next values, so that freq_at and the lock history are loaded
    // from registers. A boundary moves result_at in the cycle before, which
    // blocks that compare, and the sample after a boundary is never the
    // result sample.
    logic result_here, result_blocked, result_match;

    always_ff @(posedge clk) begin
        result_here    <= (ahead_index == result_at);
        result_blocked <= boundary_now;
        result_match   <= (result_valid ? result_sequence : res_sequence) ==
                          ((boundary_now && !restart) ? h_sequence[1] : h_sequence[2]);
    end

    assign result_now   = s_valid && locked && boundary_valid && result_here &&
                          !result_blocked;

    // The timing error is formed as the candidate is taken, so that the
    // filter's two adders follow a register. A late error of 4 or more is
    // mostly the slow late slope of M on a multipath channel, and the filter
    // takes it as 3.
    logic signed [9:0] delta_taken, delta_limited;

    assign delta         = delta_taken;
    assign delta_limited = (delta_taken > 10'sd3) ? 10'sd3 : delta_taken;

    // A window past its body moves the next boundary in, unless the last
    // measurement moved it already, because this window still lies where
    // that move corrected.
    logic late_move, moved_last;

    assign late_move = window_late && !moved_last &&
                       (state == TRACK || (state == SEARCH && searched == 2'd2));

    always_comb begin
        slip       = pull;
        error_next = error_filtered;
        if (state == TRACK) begin
            slip = 5'sd0;
            if (error_filtered > 10'sd8) begin
                slip       = 5'sd1;
                error_next = error_filtered - 10'sd16;
            end else if (error_filtered < -10'sd8) begin
                slip       = -5'sd1;
                error_next = error_filtered + 10'sd16;
            end
        end
        if (late_move && slip > -TAIL_MOVE)
            slip = -TAIL_MOVE;
    end

    // Pull-in of the search. The data move a single peak by a few samples
    // either way, so the boundary moves only when this and the previous
    // strong peak (M >= 0) both lie two or more samples before the predicted
    // one, and then by the nearer of the two.
    logic signed [3:0] early_now, early_last;

    assign early_now = (delta < 10'sd0 && cand_strong) ? 4'(delta) : 4'sd0;

    always_ff @(posedge clk)
        if (measure_step == 3'd2) begin
            pull       <= (state == SEARCH && searched == 2'd2 &&
                           early_now < -4'sd1 && early_last < -4'sd1)
                          ? 5'((early_now > early_last) ? early_now : early_last) : 5'sd0;
            early_last <= early_now;
        end

    // The pilot count is kept apart from the guard test's, so that a mix of
    // the two never restarts a healthy branch at low SNR.
    assign oldest_bad       = !h_guard_good[2];
    assign oldest_pilot_bad = h_track[2] && !h_pilot_pass[2];
    assign bad_next         = !h_valid[2] ? bad
                            : oldest_bad ? 2'(bad + 2'd1) : 2'd0;
    assign pilot_bad_next   = !h_valid[2] ? pilot_bad
                            : oldest_pilot_bad ? 2'(pilot_bad + 2'd1) : 2'd0;
    // Below E = 2 the late bias of the tracked boundary on a multipath
    // channel would start the window past its body.
    assign early            = (cfg_early > 3'd4) ? 3'd4 :
                              (cfg_early < 3'd2) ? 3'd2 : cfg_early;

    // The count limits are registered to keep them off the boundary decision.
    // Their inputs change only at a boundary, at the result read and at a
    // restart, each at least 900 samples before the next boundary.
    assign limit_now = h_valid[2] && ((oldest_bad && bad == 2'd2) ||
                                      (oldest_pilot_bad && pilot_bad == 2'd2));

    always_ff @(posedge clk) begin
        if (rst)
            limit_due <= 1'b0;
        else
            limit_due <= limit_now;
    end

    always_comb begin
        state_now        = waiting ? SEARCH : state;
        restart_boundary = 1'b0;
        if (h_valid[2]) begin
            if (limit_due)
                restart_boundary = 1'b1;
            else if (h_second[2]) begin
                if (h_shift_valid[2])
                    state_now = TRACK;
                else
                    restart_boundary = 1'b1;
            end
        end
        if (cfg_guard64 != guard64)
            restart_boundary = 1'b1;
    end

    assign search_flag = (state_now == SEARCH) && (searched < 2'd2);

    // -----------------------------------------------------------------------
    // Correlator scale
    // -----------------------------------------------------------------------

    logic        scale_pending, scale_here, scale_now, scale_auto, scale_set, level_current;
    logic [2:0]  scale_next, scale_restart;
    logic [3:0]  scale_chosen;
    logic [15:0] scale_at, epoch_start;

    always_comb begin
        if (level_floor)
            scale_chosen = 4'd4;
        else if (level_octave <= 5'd16)
            scale_chosen = 4'(scale) + 4'((5'd19 - level_octave) >> 1);
        else if (level_octave <= 5'd20)
            scale_chosen = 4'(scale);
        else if (level_octave == 5'd21)
            scale_chosen = (scale == 3'd0) ? 4'd0 : 4'(scale - 3'd1);
        else
            scale_chosen = 4'd0;
        if (scale_chosen > 4'd4)
            scale_chosen = 4'd4;
    end

    // A reading from before the last restart belongs to an abandoned epoch
    assign level_current = !(16'(level_index - epoch_start) >= 16'h8000);

    always_ff @(posedge clk)
        scale_here <= (ahead_index == scale_at);

    assign scale_now  = s_valid && scale_pending && scale_here && !restart && !cfg_auto;
    // scale_set copies scale != 0 beside the restart decision, because the
    // scale register itself is placed by the correlator.
    assign scale_auto = cfg_auto && scale_set && !restart;

    always_ff @(posedge clk) begin
        if (level_valid && level_current && scale_chosen != 4'(scale)) begin
            scale_pending <= 1'b1;
            scale_next    <= scale_chosen[2:0];
            scale_at      <= level_index + 16'd16;
        end
        scale_restart <= cfg_auto ? 3'd0 : scale_now ? scale_next : scale;
        if (cfg_auto)
            scale_pending <= 1'b0;
        if (restart) begin
            scale         <= scale_restart;
            scale_set     <= scale_restart != 3'd0;
            limit_high    <= 16'sd32640 >>> scale_restart;
            limit_low     <= -(16'sd32640 >>> scale_restart);
            scale_pending <= 1'b0;
            epoch_start   <= restart_epoch;
        end
        if (rst) begin
            scale         <= 3'd0;
            scale_set     <= 1'b0;
            limit_high    <= 16'sd32640;
            limit_low     <= -16'sd32640;
            scale_pending <= 1'b0;
            epoch_start   <= '0;
        end
    end

    assign restart_cycle  = capture_loss || !cfg_enable || scale_auto ||
                            (!locked && cfg_guard64 != guard64);
    assign restart_sample = s_valid && (s_disc || scale_now);
    assign restart_now    = restart_cycle || restart_sample ||
                            (boundary_now && restart_boundary);

    // A restart is applied one cycle after its sample to keep its fanout off
    // the decision logic. No event is due in that cycle, and a window due
    // then is not started.
    logic [15:0] last_index, restart_base;
    assign restart_base = s_valid ? n : last_index;

    always_ff @(posedge clk) begin
        restart       <= !rst && restart_now;
        restart_epoch <= restart_base + RESTART_HOLD;
    end

    // -----------------------------------------------------------------------
    // Window part of the guard test
    // -----------------------------------------------------------------------

    logic [15:0]        lead_offset, body_offset;
    logic [7:0]         copy_offset;
    logic               copy_match, copy_first, copy_head;
    logic               segment_first, segment_head, segment_last;
    logic               lead_match, lead_first, lead_last, body_match, body_first, body_last;
    logic               in_copy, in_segment, in_lead, in_body;
    logic [14:0]        copy_power, segment_power, head_copy, energy_copy;
    logic [17:0]        lead_power, lead_sum, lead_total, body_power;
    logic signed [15:0] segment_real;
    logic signed [17:0] window_energy, head_energy, energy_now;
    logic signed [18:0] body_real;
    logic signed [20:0] window_reference;
    logic               reference_check, window_check, window_step;
    logic               window_good, window_held, window_close, window_fault;

    // The segment is the last 16 samples of the window, counted by the
    // window stage, and its copies are the 16 samples before the window
    // start. The reference pairs b(k) + 944 to b(k) + 1,007 have their
    // copies before the gain step of window k. The places are compared one
    // stage early, as the window start is, because the boundaries move only
    // at a measurement or a boundary, far from every part.
    // The copies are counted only while the window is pending, at most G
    // samples before its start, so 8 bits of the distance suffice.
    assign copy_offset    = ahead_index[7:0] - win_start[7:0] + 8'd16;
    assign lead_offset    = ahead_index - next_boundary + 16'd80;
    assign body_offset    = ahead_index - boundary_plus + guard_length + 16'd80;

    always_ff @(posedge clk) begin
        copy_match    <= copy_offset < 8'd16;
        copy_first    <= copy_offset == 8'd0;
        copy_head     <= copy_offset == 8'd8;
        lead_match    <= lead_offset < 16'd64;
        lead_first    <= lead_offset == 16'd0;
        lead_last     <= lead_offset == 16'd63;
        body_match    <= body_offset < 16'd64;
        body_first    <= body_offset == 16'd0;
        body_last     <= body_offset == 16'd63;
    end

    // A window can run past the next boundary after a move, where
    // next_valid is low, so the segment takes only the window stage.
    // In the cycle after a boundary the copy compare still holds the last
    // window's start, whose distance aliases into the copy range when a move
    // put the boundary inside that window, so no copy is taken there.
    logic copy_stale;

    always_ff @(posedge clk)
        copy_stale <= boundary_now;

    assign in_copy       = s_valid && locked && win_pending && copy_match && !copy_stale;
    // No segment pair is a window's first sample, so the count alone names
    // it, which keeps the start and restart decisions off these enables.
    assign in_segment    = s_valid && locked && win_active && (&win_count[9:4]);
    assign segment_first = win_count[3:0] == 4'd0;
    assign segment_head  = win_count[3:0] == 4'd8;
    assign segment_last  = win_count[3:0] == 4'd15;
    assign in_lead    = s_valid && locked && next_valid && lead_match;
    assign in_body    = s_valid && locked && boundary_valid && body_match;
    assign lead_sum   = (lead_first ? 18'd0 : lead_power) + 18'(s_square);

    // One adder forms H as the first tail pair arrives, when the segment
    // sums hold the first 8 pairs, and U after the last pair.
    assign energy_copy = window_check ? copy_power : head_copy;
    assign energy_now  = $signed(18'(energy_copy) + 18'(segment_power)) -
                         (18'(segment_real) <<< 1);

    always_ff @(posedge clk) begin
        reference_check <= 1'b0;
        window_check    <= 1'b0;
        window_step     <= window_check;

        // Reference energy Q. The copy sum is held at its last copy, because
        // after an early slip with the 64-sample guard the copies of the
        // next symbol start at the last reference pair of this one.
        if (in_lead) begin
            lead_power <= lead_sum;
            if (lead_last)
                lead_total <= lead_sum;
        end
        if (in_body) begin
            body_real  <= (body_first ? 19'sd0 : body_real) + 19'(s_product);
            body_power <= (body_first ? 18'd0 : body_power) + 18'(s_square);
            reference_check <= body_last;
        end
        if (reference_check)
            window_reference <= $signed(21'(lead_total) + 21'(body_power)) -
                                (21'(body_real) <<< 1);

        // segment energy U, and H of its first 8 pairs
        if (in_copy) begin
            copy_power <= (copy_first ? 15'd0 : copy_power) + 15'(s_square);
            if (copy_head)
                head_copy <= copy_power;
        end
        if (in_segment) begin
            segment_real  <= (segment_first ? 16'sd0 : segment_real) + 16'(s_product);
            segment_power <= (segment_first ? 15'd0 : segment_power) + 15'(s_square);
            window_check  <= segment_last;
            if (segment_head)
                head_energy <= energy_now;
        end
        if (window_check)
            window_energy <= energy_now;

        // Passes when 64 U < 5 Q, holds the lock when 32 U < 3 Q, and after
        // a symbol that failed the lock term passes only when 32 U < Q. The
        // window ends past its symbol when U - 8 H > 63, which is decided as
        // U / 8 - H > 7 with U / 8 rounded down.
        if (window_step) begin
            window_good  <= (26'(window_energy) <<< 6) <
                            (26'(window_reference) <<< 2) + 26'(window_reference);
            window_held  <= (26'(window_energy) <<< 5) <
                            (26'(window_reference) <<< 1) + 26'(window_reference);
            window_close <= (26'(window_energy) <<< 5) < 26'(window_reference);
            window_late  <= (19'(window_energy >>> 3) - 19'(head_energy)) > TAIL_EIGHTH;
        end

        if (rst || restart) begin
            lead_power       <= '0;
            lead_total       <= '0;
            body_real        <= '0;
            body_power       <= '0;
            window_reference <= '0;
            copy_power       <= '0;
            segment_real     <= '0;
            segment_power    <= '0;
            reference_check  <= 1'b0;
            window_check     <= 1'b0;
            window_step      <= 1'b0;
            window_good      <= 1'b0;
            window_held      <= 1'b0;
            window_close     <= 1'b0;
            window_late      <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // State machine
    // -----------------------------------------------------------------------

    logic [15:0] guard_new, first_offset, last_offset;
    assign guard_new    = cfg_guard64 ? 16'd64 : 16'd128;
    assign first_offset = WINDOW - 16'd1 + guard_new;
    assign last_offset  = first_offset + WINDOW + guard_new - 16'd1;

    always_ff @(posedge clk) begin
        freq_load   <= 1'b0;
        angle_start <= 1'b0;
        loss_clear  <= 1'b0;
        loss_abort  <= 1'b0;
        loss_event  <= 1'b0;
        restart_event <= 1'b0;
        slip_event  <= 1'b0;
        desc_push   <= 1'b0;
        win_valid   <= 1'b0;
        win_first   <= 1'b0;
        search_done <= 1'b0;
        guard_valid <= 1'b0;
        result_load <= 1'b0;

        if (s_valid)
            last_index <= n;

        if (result_valid) begin
            res_valid       <= 1'b1;
            res_sequence    <= result_sequence;
            res_pilot_pass  <= result_pilot_pass;
            res_shift_valid <= result_shift_valid;
            res_shift       <= result_shift;
        end

        // ---- window stage ----
        if (active_now) begin
            win_valid <= 1'b1;
            win_first <= start_now;
            win_i     <= s_i;
            win_q     <= s_q;
            win_count <= position + 10'd1;
            if (last_now)
                win_active <= 1'b0;
        end
        if (start_now) begin
            win_active    <= !last_now;
            win_pending   <= 1'b0;
            desc_push     <= 1'b1;
            desc_time     <= s_time;
            desc_gain     <= gain_code;
            desc_sequence <= symbol_count;
            desc_track    <= win_track;
            desc_search   <= win_search;
            win_sequence  <= symbol_count;
            symbol_count  <= symbol_count + 8'd1;
            last_valid    <= 1'b1;
            last_track    <= win_track;
            last_sequence <= symbol_count;
            prev_valid    <= last_valid;
            prev_track    <= last_track;
            prev_sequence <= last_sequence;
        end

        // ---- next boundary and its peak window ----
        case (place_step)
            2'd1: begin
                acquire_base <= cand_index + 16'd1 + symbol_length;
                acquire_far  <= 16'(end_index - cand_index) > near_limit;
                place_step   <= 2'd3;
            end
            2'd3: begin
                next_boundary <= acquire_base + (acquire_far ? symbol_length : 16'd0);
                place_step  <= 2'd2;
            end
            2'd2: begin
                next_valid   <= 1'b1;
                peak         <= next_boundary - 16'd1;
                peak_low     <= next_boundary - 16'd1 - PEAK_SPAN;
                peak_high    <= next_boundary - 16'd1 + PEAK_SPAN;
                peak_valid   <= 1'b1;
                place_step <= 2'd0;
            end
            default: ;
        endcase

        // ---- measurement pipeline ----
        if (search_done || measure_step == 3'd1) begin
            cand_index <= pending_taken ? pending_index : best_index;
            delta_taken <= 10'((pending_taken ? pending_index : best_index) - peak);
            cand_good  <= peak_good;
            cand_strong <= pending_taken ? !pending_metric[20] : !best_metric[20];
            cand_re    <= pending_taken ? pending_re : best_re;
            cand_im    <= pending_taken ? pending_im : best_im;
        end

        case (measure_step)
            3'd1:
                measure_step <= 3'd2;
            3'd2: begin
                error_filtered <= timing_error +
                                  (10'((delta_limited <<< 4) - timing_error) >>> 4);
                angle_start    <= 1'b1;
                angle_acquire  <= 1'b0;
                measure_step   <= 3'd3;
            end
            // The window part is read a step after the peak, because a
            // window that a move left behind ends up to 7 samples after the
            // boundary, one sample before the peak span's last.
            3'd3: begin
                // A window part failure counts toward the lock rule only
                // under a peak with M >= 0, so that a fade restarts nothing.
                if (h_valid[1])
                    h_guard_good[1] <= cand_good && (window_held || !cand_strong);
                guard_valid    <= h_valid[1];
                guard_sequence <= h_sequence[1];
                // A failed peak part excludes the symbol too, because a late
                // jump of nearly a guard passes both the pilot test and the
                // window part.
                guard_pass     <= cand_good && window_good && !window_late &&
                                  (window_close || !window_fault);
                window_fault   <= cand_strong && !window_held;
                timing_error   <= error_next;
                slip_word      <= 16'(slip);
                moved_last     <= (state == TRACK) ? late_move : slip != 5'sd0;
                measure_step   <= 3'd4;
            end
            3'd4: begin
                next_boundary <= boundary_plus + slip_word;
                slip_event    <= slip_word != 16'd0 && state == TRACK && !moved_last;
                measure_step  <= 3'd0;
                place_step  <= 2'd2;
            end
            default: ;
        endcase

        // ---- frequency word from the angle ----
        if (angle_done) begin
            if (angle_acquire) begin
                fraction_next <= angle_word;
                freq_next     <= angle_word;
                freq_at       <= next_boundary;
                freq_load     <= 1'b1;
            end else begin
                // Keep the error within half a bin, so that the two aliases
                // of a half-bin offset are never averaged.
                // F is held when the peak part failed, because the angle
                // of a correlation that holds no signal is noise.
                fraction_step <= 14'(fraction_symbol + angle_word - fraction);
                angle_step    <= cand_good ? 2'd1 : 2'd2;
            end
        end
        case (angle_step)
            2'd1: begin
                fraction_next <= fraction + 24'(fraction_step >>> 2);
                angle_step    <= 2'd2;
            end
            2'd2: begin
                freq_next  <= (24'(integer_next) <<< 14) + fraction_next;
                freq_at    <= next_boundary;
                freq_load  <= 1'b1;
                angle_step <= 2'd0;
            end
            default: ;
        endcase

        if (search_done && peak_good) begin
            waiting       <= 1'b1;
            place_step  <= 2'd1;
            angle_start   <= 1'b1;
            angle_acquire <= 1'b1;
        end

        // The integer word of the search is requested a cycle after the
        // result sample, so that the request registers, which sit by the
        // front end, are enabled from one register. It applies at the next
        // boundary, hundreds of samples later, and a restart still wins.
        if (result_load) begin
            freq_next <= result_word;
            freq_at   <= next_boundary;
            freq_load <= 1'b1;
        end

        // ---- loss of lock, at the deciding sample ----
        if (restart_now && !restart && locked) begin
            if (progress_after) begin
                loss_clear          <= 1'b1;
                loss_clear_sequence <= start_now ? symbol_count : win_sequence;
                if (start_now ? (last_valid && last_track)
                              : (prev_valid && prev_track)) begin
                    loss_abort          <= 1'b1;
                    loss_abort_sequence <= start_now ? last_sequence : prev_sequence;
                end
            end else if (start_now ? win_track : (last_valid && last_track)) begin
                loss_abort          <= 1'b1;
                loss_abort_sequence <= start_now ? symbol_count : last_sequence;
            end
            loss_event    <= (state == TRACK);
            restart_event <= 1'b1;
        end

        if (restart) begin
            // ---- restart ----
            state           <= ACQUIRE;
            waiting         <= 1'b0;
            moved_last      <= 1'b0;
            guard64         <= cfg_guard64;
            guard_length    <= guard_new;
            symbol_length   <= WINDOW + guard_new;
            near_limit      <= WINDOW + guard_new - FIRST_MARGIN;
            search_start    <= restart_epoch + first_offset;
            search_last     <= restart_epoch + last_offset;
            search_active   <= 1'b0;
            search_done     <= 1'b0;
            angle_start     <= 1'b0;
            place_step      <= 2'd0;
            measure_step    <= '0;
            angle_step      <= 2'd0;
            next_valid      <= 1'b0;
            boundary_valid  <= 1'b0;
            peak_valid      <= 1'b0;
            peak_active     <= 1'b0;
            timing_error    <= '0;
            window_fault    <= 1'b0;
            bad             <= '0;
            pilot_bad       <= '0;
            searched        <= '0;
            h_valid         <= '0;
            integer_next    <= '0;
            fraction        <= '0;
            fraction_next   <= '0;
            fraction_symbol <= '0;
            win_pending     <= 1'b0;
            last_valid      <= 1'b0;
            prev_valid      <= 1'b0;
            freq_next       <= '0;
            freq_at         <= restart_epoch;
            freq_load       <= 1'b1;
        end else if (s_valid) begin
            if (in_search)
                search_active <= 1'b1;
            if (in_peak)
                peak_active <= (n != peak_high);

            // ---- acquisition: decided one cycle later from the candidate ----
            if (search_end) begin
                search_done  <= 1'b1;
                end_index    <= n;
                search_start <= search_start + symbol_length;
                search_last  <= search_last + symbol_length;
            end

            // ---- measurement at the end of each symbol ----
            if (measure_now)
                measure_step <= 3'd1;

            // ---- symbol boundary ----
            if (boundary_now) begin
                fraction_symbol <= fraction;
                fraction        <= fraction_next;
                boundary_plus   <= n + symbol_length;
                result_at       <= n + RESULT_OFFSET;
                boundary_valid  <= 1'b1;
                next_valid      <= 1'b0;
                waiting         <= 1'b0;
                state           <= state_now;
                if (waiting)
                    searched <= 2'(search_flag);
                else if (search_flag)
                    searched <= searched + 2'd1;
                bad             <= bad_next;
                pilot_bad       <= pilot_bad_next;

                h_valid         <= {h_valid[1:0], 1'b1};
                h_track         <= {h_track[1:0], state_now == TRACK};
                h_second        <= {h_second[1:0],
                                    search_flag && !waiting && searched == 2'd1};
                h_guard_good    <= {h_guard_good[1:0], 1'b0};
                h_pilot_pass    <= {h_pilot_pass[1:0], 1'b0};
                h_shift_valid   <= {h_shift_valid[1:0], 1'b0};
                h_sequence[2]   <= h_sequence[1];
                h_sequence[1]   <= h_sequence[0];
                h_sequence[0]   <= symbol_count;

                win_pending     <= 1'b1;
                win_start       <= n + guard_length - 16'(early);
                win_track       <= (state_now == TRACK);
                win_search      <= search_flag;
            end

            // ---- estimator result ----
            if (result_now && h_valid[2]) begin
                if (res_valid && result_match) begin
                    h_pilot_pass[2]  <= res_pilot_pass;
                    h_shift_valid[2] <= res_shift_valid;
                    res_valid        <= result_valid;
                    if (h_second[2] && res_shift_valid) begin
                        integer_next <= res_shift;
                        result_load  <= 1'b1;
                        result_word  <= (24'(res_shift) <<< 14) + fraction_next;
                    end
                end
            end
        end

        if (rst) begin
            state          <= ACQUIRE;
            waiting        <= 1'b0;
            guard64        <= cfg_guard64;
            guard_length   <= guard_new;
            symbol_length  <= WINDOW + guard_new;
            near_limit     <= WINDOW + guard_new - FIRST_MARGIN;
            search_start   <= first_offset;
            search_last    <= last_offset;
            search_active  <= 1'b0;
            place_step   <= 2'd0;
            measure_step   <= '0;
            angle_step     <= 2'd0;
            next_valid     <= 1'b0;
            boundary_valid <= 1'b0;
            peak_valid     <= 1'b0;
            peak_active    <= 1'b0;
            timing_error   <= '0;
            moved_last     <= 1'b0;
            window_fault   <= 1'b0;
            bad            <= '0;
            pilot_bad      <= '0;
            searched       <= '0;
            h_valid        <= '0;
            res_valid      <= 1'b0;
            integer_next   <= '0;
            fraction       <= '0;
            fraction_next  <= '0;
            fraction_symbol <= '0;
            win_pending    <= 1'b0;
            win_active     <= 1'b0;
            win_count      <= '0;
            symbol_count   <= '0;
            last_valid     <= 1'b0;
            prev_valid     <= 1'b0;
            last_index     <= '0;
            freq_load      <= 1'b0;
            angle_start    <= 1'b0;
            desc_push      <= 1'b0;
            win_valid      <= 1'b0;
            loss_clear     <= 1'b0;
            loss_abort     <= 1'b0;
            loss_clear_sequence <= '0;
            loss_abort_sequence <= '0;
            loss_event     <= 1'b0;
            restart_event  <= 1'b0;
            slip_event     <= 1'b0;
            search_done    <= 1'b0;
            guard_valid    <= 1'b0;
            result_load    <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Sample stream and boundary for the AGC
    // -----------------------------------------------------------------------

    assign smp_valid         = s_valid;
    assign smp_index         = n;
    assign smp_power         = s_power;
    assign restart_pulse     = restart;
    assign restart_at        = restart_epoch;
    assign lock_code         = state;
    assign lock_waiting      = waiting;
    assign guard_short       = guard64;
    assign upcoming_valid    = next_valid;
    assign upcoming_boundary = next_boundary;

`ifndef SYNTHESIS
    // -----------------------------------------------------------------------
    // Decision deadlines
    // -----------------------------------------------------------------------

    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always_ff @(posedge clk) begin
        if (!rst) begin
            if (boundary_now && angle_busy)
                $error("timing: angle for boundary %0d still busy", n);
            if (s_valid && result_now && h_valid[2] && (h_track[2] || h_second[2]) &&
                !(res_valid && res_sequence == h_sequence[2]))
                $error("timing: estimator result for symbol %0d missing at sample %0d",
                       h_sequence[2], n);
            if (angle_done && 16'(next_boundary - fe_next_index) >= 16'h8000)
                $error("timing: NCO word for boundary %0d is late", next_boundary);
            if (reset_seen && s_valid && first_search != (n == search_start))
                $error("timing: early search start compare differs at sample %0d", n);
            if (reset_seen && s_valid && locked && next_valid &&
                boundary_now != (n == next_boundary))
                $error("timing: early boundary compare differs at sample %0d", n);
            if (reset_seen && s_valid && locked && boundary_valid &&
                result_now != (n == result_at))
                $error("timing: early result compare differs at sample %0d", n);
            if (reset_seen && boundary_now && limit_due != limit_now)
                $error("timing: early count limit differs at sample %0d", n);
            if (reset_seen && scale_set != (scale != 3'd0))
                $error("timing: scale copy differs from the scale at sample %0d", n);
            if (reset_seen && result_match != (res_sequence == h_sequence[2]))
                $error("timing: early result sequence compare differs at sample %0d", n);
            if (measure_step == 3'd3 && (window_check || window_step ||
                                         (win_active && (&win_count[9:4]))))
                $error("timing: window part of symbol %0d read before its segment ends",
                       h_sequence[1]);
            if (reset_seen && s_valid && locked && win_pending &&
                in_copy != (16'(n - win_start + 16'd16) < 16'd16))
                $error("timing: early copy compare differs at sample %0d", n);
            if (measure_step == 3'd2 && delta_taken != 10'(cand_index - peak))
                $error("timing: timing error of symbol %0d differs from the candidate",
                       h_sequence[1]);
            if (level_valid && level_current && 16'(last_index - level_index) >= 16'd16 &&
                16'(last_index - level_index) < 16'h8000)
                $error("timing: scale reading of sample %0d is late", level_index);
        end
    end

    // -----------------------------------------------------------------------
    // Running maximum against the direct compare
    // -----------------------------------------------------------------------

    logic               shadow_valid;
    logic signed [20:0] shadow_metric;
    logic [15:0]        shadow_index;
    logic               shadow_good;
    logic signed [18:0] shadow_re, shadow_im;

    initial shadow_valid = 1'b0;

    always @(posedge clk) begin
        if (peak_write && (peak_first || (shadow_valid && s_metric > shadow_metric))) begin
            shadow_valid  <= 1'b1;
            shadow_metric <= s_metric;
            shadow_index  <= n;
            shadow_good   <= s_good;
            shadow_re     <= s_re;
            shadow_im     <= s_im;
        end

        if (reset_seen && !rst && pending_write && shadow_valid &&
            (pending_taken ? {pending_metric, pending_index, pending_good, pending_re, pending_im}
                           : {best_metric, best_index, best_good, best_re, best_im})
            !== {shadow_metric, shadow_index, shadow_good, shadow_re, shadow_im})
            $error("timing: running maximum differs from the direct compare after sample %0d",
                   pending_index);
    end
`endif

endmodule
