// ===========================================================================
// frontend.sv : DC removal, I/Q correction and NCO derotation
// ===========================================================================

module frontend (
    input  logic               clk,
    input  logic               rst,

    input  logic               in_valid,
    input  logic               in_disc,
    input  logic [11:0]        in_i,
    input  logic [11:0]        in_q,
    input  logic [23:0]        in_time,

    input  logic               freq_load,
    input  logic [23:0]        freq_next,
    input  logic [15:0]        freq_at,
    input  logic               freq_lock,
    input  logic               freq_guard64,

    input  logic               cfg_iq_freeze,
    input  logic               cfg_iq_zero,

    output logic               out_valid,
    output logic               out_disc,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q,
    output logic [23:0]        out_time,
    output logic [15:0]        out_index,
    output logic [23:0]        freq_word,
    output logic [15:0]        next_index,

    output logic signed [15:0] iq_gain,
    output logic signed [15:0] iq_phase,
    output logic signed [15:0] dc_i,
    output logic signed [15:0] dc_q
);

    localparam int DC_SHIFT   = 13;
    localparam int ACC_BITS   = 31;
    localparam int TERM_BITS  = 20;
    localparam int COEFF_BITS = 12;
    localparam int COUNT_BITS = 21;

    // -----------------------------------------------------------------------
    // Sample index and NCO word
    // -----------------------------------------------------------------------

    logic [15:0] index, index_after;
    logic [23:0] word;
    logic [23:0] pending_word;
    logic [15:0] pending_at;
    logic        pending_valid;
    logic        pending_lock, pending_guard64;
    logic [23:0] word_now;
    logic        due, take;

    // due says that the pending word belongs to the next sample. It is
    // worked out a cycle ahead to keep the compare off the phase adder.
    assign take        = in_valid && due;
    assign word_now    = take ? pending_word : word;
    assign index_after = in_valid ? index + 16'd1 : index;

    always_ff @(posedge clk) begin
        if (rst) begin
            index         <= '0;
            word          <= '0;
            pending_valid <= 1'b0;
            pending_word  <= '0;
            pending_at    <= '0;
            pending_lock  <= 1'b0;
            pending_guard64 <= 1'b0;
            due           <= 1'b0;
        end else begin
            index <= index_after;
            word  <= word_now;
            if (freq_load) begin
                pending_valid <= 1'b1;
                pending_word  <= freq_next;
                pending_at    <= freq_at;
                pending_lock  <= freq_lock;
                pending_guard64 <= freq_guard64;
                due           <= (freq_at == index_after);
            end else begin
                if (take)
                    pending_valid <= 1'b0;
                due <= pending_valid && !take && (pending_at == index_after);
            end
        end
    end

    assign freq_word  = word;
    assign next_index = index;

`ifndef SYNTHESIS
    // A request must name a sample that has not yet entered
    always_ff @(posedge clk) begin
        if (!rst && freq_load && (16'(freq_at - index) >= 16'h8000 ||
                                  (in_valid && freq_at == index)))
            $error("frontend: NCO request for sample %0d arrived at sample %0d",
                   freq_at, index);
    end
`endif

    // -----------------------------------------------------------------------
    // Stage 1: DC loop and phase
    // -----------------------------------------------------------------------

    logic signed [ACC_BITS-1:0] acc_i, acc_q;
    logic signed [16:0]         x_i, x_q, y_i, y_q;
    logic [23:0]                phase;

    logic                       s1_valid, s1_disc;
    logic [23:0]                s1_time;
    logic [15:0]                s1_index;
    logic signed [15:0]         s1_i, s1_q;
    logic [9:0]                 s1_address;

    assign x_i = {in_i[11], in_i, 4'b0};
    assign x_q = {in_q[11], in_q, 4'b0};
    assign y_i = x_i - 17'(acc_i >>> DC_SHIFT);
    assign y_q = x_q - 17'(acc_q >>> DC_SHIFT);

    function automatic logic signed [15:0] clip16(input logic signed [16:0] value);
        if (value > 17'sd32767)
            return 16'sh7fff;
        if (value < -17'sd32768)
            return 16'sh8000;
        return value[15:0];
    endfunction

    logic s1_freeze, s1_zero, s1_restart;
    logic hold, hold_now, hold_load;
    logic signed [ACC_BITS-1:0] held_i, held_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            acc_i    <= '0;
            acc_q    <= '0;
            phase    <= '0;
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            if (in_valid) begin
                if (hold_load) begin
                    acc_i <= held_i;
                    acc_q <= held_q;
                end else if (!hold_now && !cfg_iq_freeze) begin
                    acc_i <= acc_i + ACC_BITS'(y_i);
                    acc_q <= acc_q + ACC_BITS'(y_q);
                end
                phase <= phase + word_now;
            end

            // Restart at a discontinuity
            if (in_valid && in_disc && !cfg_iq_freeze) begin
                acc_i <= '0;
                acc_q <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        s1_disc    <= in_disc;
        s1_time    <= in_time;
        s1_index   <= index;
        s1_i       <= clip16(y_i);
        s1_q       <= clip16(y_q);
        s1_address <= phase[23:14];
        s1_freeze  <= cfg_iq_freeze;
        s1_zero    <= cfg_iq_zero;
        s1_restart <= cfg_iq_zero || (in_disc && !cfg_iq_freeze);
    end


    // -----------------------------------------------------------------------
    // Held DC: sample count, sums of the segment and its copies
    // -----------------------------------------------------------------------

    localparam int COUNT_TOP = 2047;

    logic [10:0] count_held, count_after;
    logic        hold_guard64, guard_after, held_valid, held_take;
    logic [9:0]  hold_fraction;
    logic [2:0]  updates;
    logic        load_due, segment_due, copy_due, first_due, last_due;
    logic        hold_drop;

    // count_held is the count of the next sample unless a word applies
    assign hold_now    = take ? pending_lock : hold;
    assign held_take   = in_valid && hold && !take && !in_disc && load_due && held_valid;
    assign hold_load   = held_take && !cfg_iq_freeze;
    assign hold_drop   = in_valid && (in_disc || (take && !pending_lock));
    assign count_after = take ? 11'd1 : (count_held == 11'(COUNT_TOP) ? count_held
                                                                      : count_held + 11'd1);
    assign guard_after = (take && pending_lock) ? pending_guard64 : hold_guard64;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold        <= 1'b0;
            count_held  <= 11'(COUNT_TOP);
            load_due    <= 1'b0;
            segment_due <= 1'b0;
            copy_due    <= 1'b0;
            first_due   <= 1'b0;
            last_due    <= 1'b0;
            updates     <= '0;
        end else if (in_valid) begin
            count_held  <= count_after;
            load_due    <= count_after == (guard_after ? 11'd55 : 11'd119);
            first_due   <= count_after == (guard_after ? 11'd33 : 11'd60);
            segment_due <= guard_after ? (count_after >= 11'd33 && count_after <= 11'd59)
                                       : (count_after >= 11'd60 && count_after <= 11'd123);
            copy_due    <= guard_after ? (count_after >= 11'd1057 && count_after <= 11'd1083)
                                       : (count_after >= 11'd1084 && count_after <= 11'd1147);
            last_due    <= count_after == (guard_after ? 11'd1083 : 11'd1147);
            if (take) begin
                hold <= pending_lock;
                if (pending_lock && !hold)
                    updates <= '0;
            end
            if (hold_load && updates != 3'd4)
                updates <= updates + 3'd1;
            if (in_disc)
                hold <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_guard64  <= 1'b0;
            hold_fraction <= '0;
        end else if (in_valid && take && pending_lock) begin
            hold_guard64  <= pending_guard64;
            hold_fraction <= pending_word[13:4];
        end
    end

    // Sums a cycle behind the sample
    logic               s1_add, s1_negative, s1_first, s1_last;
    logic signed [11:0] s1_code_i, s1_code_q;
    logic signed [18:0] segment_sum_i, segment_sum_q, segment_difference_i, segment_difference_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_add  <= 1'b0;
            s1_last <= 1'b0;
        end else begin
            s1_add  <= in_valid && hold && !take && !in_disc && (segment_due || copy_due);
            s1_last <= in_valid && hold && !take && !in_disc && last_due;
        end
        s1_negative <= segment_due;
        s1_first    <= first_due;
        s1_code_i   <= in_i;
        s1_code_q   <= in_q;
    end

    always_ff @(posedge clk) begin
        if (s1_add) begin
            segment_sum_i        <= (s1_first ? 19'sd0 : segment_sum_i) + 19'(s1_code_i);
            segment_sum_q        <= (s1_first ? 19'sd0 : segment_sum_q) + 19'(s1_code_q);
            segment_difference_i <= s1_negative ? (s1_first ? 19'sd0 : segment_difference_i) - 19'(s1_code_i)
                                        : segment_difference_i + 19'(s1_code_i);
            segment_difference_q <= s1_negative ? (s1_first ? 19'sd0 : segment_difference_q) - 19'(s1_code_q)
                                        : segment_difference_q + 19'(s1_code_q);
        end
    end

    // -----------------------------------------------------------------------
    // Held DC: estimate and update, one serial adder for both axes
    // -----------------------------------------------------------------------

    // V = P + 2^14 - 4 acc is formed MSB first over the 16 coefficient bits,
    // shifted right s times, and 4 acc is added back, so that
    // V >> 2 = acc + ((R - acc) >> s). Both axes are done 52 cycles after the
    // last copy at most (s = 4), and the load comes 56 samples after it at
    // the earliest, so no path spans more than a cycle.
    (* ram_style = "block" *) logic [15:0] cotangent_table [0:1023];
    initial begin
        `include "hold_table.svh"
    end

    localparam int WIDE = 36;

    logic [9:0]              estimate_fraction;
    logic                    estimate_guard64, estimate_live, estimate_axis;
    logic [2:0]              estimate_shift;
    logic [15:0]             cotangent, weight_bits, cotangent_bits;
    logic [5:0]              phase_step;
    logic                    running;
    logic signed [18:0]      operand_x;
    logic signed [19:0]      operand_yn, operand_z;
    logic signed [WIDE-1:0]  serial, addend;
    logic                    carry;
    logic                    subtract_b;
    logic signed [ACC_BITS-1:0] base;
    logic [8:0]              cotangent_address;

    assign cotangent_address = estimate_fraction[9] ? ~estimate_fraction[8:0] : estimate_fraction[8:0];
    assign base              = estimate_axis ? acc_q : acc_i;

    always_ff @(posedge clk)
        cotangent <= cotangent_table[{estimate_guard64, cotangent_address}];

    // The B term enters P_I with -sign and P_Q with +sign of the cotangent
    assign subtract_b = estimate_axis ? estimate_fraction[9] : !estimate_fraction[9];

    logic [5:0] last_step;
    assign last_step = 6'd19 + 6'(estimate_shift);

    logic signed [WIDE-1:0] serial_base, serial_sum;
    logic signed [ACC_BITS-1:0] store_value;

    always_comb begin
        if (phase_step >= 6'd1 && phase_step <= 6'd17)
            serial_base = serial <<< 1;
        else if (phase_step >= 6'd19 && phase_step < last_step)
            serial_base = serial >>> 1;
        else
            serial_base = serial;
        serial_sum = serial_base + addend + WIDE'(carry);
    end

    always_comb begin
        if (serial[WIDE-1:32] != {4{serial[32]}})
            store_value = serial[WIDE-1] ? ACC_BITS'(-(1 << 30)) : ACC_BITS'((1 << 30) - 1);
        else
            store_value = serial[32:2];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            running       <= 1'b0;
            estimate_live <= 1'b0;
            held_valid    <= 1'b0;
        end else begin
            if (s1_last && !(estimate_fraction[9:6] == 4'd0 || estimate_fraction[9:6] == 4'd15)) begin
                running       <= 1'b1;
                estimate_live <= 1'b1;
                estimate_axis <= 1'b0;
                phase_step          <= '0;
                estimate_shift <= updates > (estimate_guard64 ? 3'd4 : 3'd2)
                                ? (estimate_guard64 ? 3'd4 : 3'd2) : updates;
            end else if (running) begin
                phase_step <= phase_step + 6'd1;

                // Operands, then 17 doubling steps; coefficient bit 14 carries 2^14 in
                if (phase_step == 6'd0) begin
                    operand_x      <= estimate_axis ? segment_sum_q : segment_sum_i;
                    operand_yn     <= subtract_b ? -20'(estimate_axis ? segment_difference_i : segment_difference_q)
                                                 : 20'(estimate_axis ? segment_difference_i : segment_difference_q);
                    operand_z      <= subtract_b ? 20'(estimate_axis ? segment_sum_q : segment_sum_i)
                                                   - 20'(estimate_axis ? segment_difference_i : segment_difference_q)
                                                 : 20'(estimate_axis ? segment_sum_q : segment_sum_i)
                                                   + 20'(estimate_axis ? segment_difference_i : segment_difference_q);
                    weight_bits    <= estimate_guard64 ? 16'd9709 : 16'd4096;
                    cotangent_bits <= cotangent;
                    serial         <= '0;
                    addend         <= '0;
                    carry          <= 1'b0;
                end else begin
                    serial <= serial_sum;
                    if (phase_step <= 6'd16) begin
                        case ({weight_bits[15], cotangent_bits[15]})
                            2'b10:   addend <= WIDE'(operand_x);
                            2'b01:   addend <= WIDE'(operand_yn);
                            2'b11:   addend <= WIDE'(operand_z);
                            default: addend <= '0;
                        endcase
                        carry          <= phase_step == 6'd2;
                        weight_bits    <= weight_bits << 1;
                        cotangent_bits <= cotangent_bits << 1;
                    end else if (phase_step == 6'd17) begin
                        addend <= WIDE'(signed'({~base, 2'b11}));
                        carry  <= 1'b1;
                    end else begin
                        addend <= (phase_step == last_step - 6'd1) ? WIDE'(signed'({base, 2'b00})) : '0;
                        carry  <= 1'b0;
                    end
                end

                // Store the axis, then the next axis or the end
                if (phase_step == last_step + 6'd1) begin
                    if (estimate_axis) begin
                        held_q     <= store_value;
                        running    <= 1'b0;
                        held_valid <= estimate_live;
                    end else begin
                        held_i        <= store_value;
                        estimate_axis <= 1'b1;
                        phase_step          <= '0;
                    end
                end
            end

            if (held_take)
                held_valid <= 1'b0;
            if (hold_drop) begin
                held_valid    <= 1'b0;
                estimate_live <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk)
        if (in_valid && hold && !take && !in_disc && last_due) begin
            estimate_fraction <= hold_fraction;
            estimate_guard64  <= hold_guard64;
        end

    // -----------------------------------------------------------------------
    // I/Q terms
    // -----------------------------------------------------------------------

    // The update of sample n takes the signs of sample n - 8 from a table
    // indexed by the sample index, so the loop is a function of the sample
    // sequence and never of the cycles between samples. The entry is read as
    // the sample enters, which is safe because sample n - 8 wrote it at
    // least eight cycles earlier.
    logic signed [TERM_BITS-1:0]  gain_term, phase_term;
    logic [COUNT_BITS-1:0]        count, count_next;
    logic [TERM_BITS-1:0]         step, step_next;
    logic [7:0][7:0]              signs;
    logic [7:0]                   s1_signs;
    logic [1:0]                   s1_gain_sign, s1_phase_sign;
    logic                         sign_write;
    logic [2:0]                   sign_slot;
    logic [7:0]                   new_signs;

    assign count_next = count + 1'b1;

    always_comb begin
        step_next = TERM_BITS'(4096);
        for (int b = 9; b < COUNT_BITS; b++)
            if (count_next[b])
                step_next = TERM_BITS'(4096) >> (b - 8);
    end

    // Signs are coded {nonzero, negative}. A sum that leaves the term's
    // range shows as differing top bits and is saturated.
    function automatic logic signed [TERM_BITS-1:0] nudge(
            input logic signed [TERM_BITS-1:0] term, input logic [1:0] direction,
            input logic [TERM_BITS-1:0] amount);
        logic signed [TERM_BITS:0] moved;
        if (!direction[1])
            return term;
        moved = direction[0] ? (TERM_BITS+1)'(term) - $signed({1'b0, amount})
                             : (TERM_BITS+1)'(term) + $signed({1'b0, amount});
        if (moved[TERM_BITS] != moved[TERM_BITS-1])
            return {moved[TERM_BITS], {(TERM_BITS-1){!moved[TERM_BITS]}}};
        return moved[TERM_BITS-1:0];
    endfunction

    always_ff @(posedge clk)
        s1_signs <= signs[index[2:0]];

    // Signs of the sample itself while the step is above 2^-14, then of
    // the differences
    assign {s1_gain_sign, s1_phase_sign} = (count[COUNT_BITS-1:14] == '0) ? s1_signs[7:4]
                                                                         : s1_signs[3:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            gain_term   <= '0;
            phase_term  <= '0;
            count       <= '0;
            step        <= TERM_BITS'(4096);
            signs       <= '0;
        end else begin
            if (s1_valid) begin
                if (s1_restart) begin
                    gain_term  <= '0;
                    phase_term <= '0;
                    count      <= '0;
                    step       <= TERM_BITS'(4096);
                end else if (!s1_freeze) begin
                    gain_term  <= nudge(gain_term, s1_gain_sign, step);
                    phase_term <= nudge(phase_term, s1_phase_sign, step);
                    if (!count[COUNT_BITS-1]) begin
                        count <= count_next;
                        step  <= step_next;
                    end
                end
            end
            if (sign_write)
                signs[sign_slot] <= new_signs;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: operands of the correction products
    // -----------------------------------------------------------------------

    logic signed [COEFF_BITS-1:0] s2_gain, s2_phase;
    logic signed [16:0]           s2_neg_i, s2_neg_q;
    logic signed [15:0]           s2_i, s2_q;

    always_ff @(posedge clk) begin
        s2_gain  <= s1_zero ? '0 : gain_term[TERM_BITS-1 -: COEFF_BITS];
        s2_phase <= s1_zero ? '0 : phase_term[TERM_BITS-1 -: COEFF_BITS];
        s2_i     <= s1_i;
        s2_q     <= s1_q;
        s2_neg_i <= -17'(s1_i);
        s2_neg_q <= -17'(s1_q);
    end

    // -----------------------------------------------------------------------
    // Stage 3: radix-4 partial products, summed in pairs
    // -----------------------------------------------------------------------

    // Booth digit k of c times x, with the digit negated when flip is set.
    // The negation of x is formed once in stage 2, so no partial product
    // needs its own carry.
    function automatic logic signed [17:0] booth(
            input logic signed [COEFF_BITS-1:0] c, input int k, input logic flip,
            input logic signed [15:0] x, input logic signed [16:0] neg_x);
        logic [2:0] bits;
        logic       low;
        low  = (k == 0) ? 1'b0 : c[2*k-1];
        bits = {c[2*k+1], c[2*k], low};
        if (flip)
            bits = ~bits;
        case (bits)
            3'b001, 3'b010: return 18'(x);
            3'b011:         return 18'(x) <<< 1;
            3'b100:         return 18'(neg_x) <<< 1;
            3'b101, 3'b110: return 18'(neg_x);
            default:        return '0;
        endcase
    endfunction

    logic signed [20:0] s3_gain_pair [3];
    logic signed [20:0] s3_phase_pair [3];
    logic signed [15:0] s3_i, s3_q;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 3; j++) begin
            s3_gain_pair[j]  <= 21'(booth(s2_gain, 2*j, 1'b0, s2_q, s2_neg_q))
                              + (21'(booth(s2_gain, 2*j+1, 1'b0, s2_q, s2_neg_q)) <<< 2);
            s3_phase_pair[j] <= 21'(booth(s2_phase, 2*j, 1'b1, s2_i, s2_neg_i))
                              + (21'(booth(s2_phase, 2*j+1, 1'b1, s2_i, s2_neg_i)) <<< 2);
        end
        s3_i <= s2_i;
        s3_q <= s2_q;
    end

    // -----------------------------------------------------------------------
    // Stages 4 and 5: sum, round and saturate q'
    // -----------------------------------------------------------------------

    logic signed [29:0] s4_left, s4_right;
    logic signed [15:0] s4_i;
    logic signed [29:0] corrected_sum;
    logic signed [18:0] corrected_wide;
    logic signed [15:0] s5_i, s5_q;

    always_ff @(posedge clk) begin
        s4_left  <= (30'(s3_gain_pair[0]) + (30'(s3_gain_pair[1]) <<< 4))
                  + ((30'(s3_gain_pair[2]) <<< 8) + 30'(s3_phase_pair[0]));
        s4_right <= ((30'(s3_phase_pair[1]) <<< 4) + (30'(s3_phase_pair[2]) <<< 8))
                  + $signed({{2{s3_q[15]}}, s3_q, 12'b1000_0000_0000});
        s4_i     <= s3_i;
    end

    assign corrected_sum  = s4_left + s4_right;
    assign corrected_wide = 19'(corrected_sum >>> 12);

    function automatic logic signed [15:0] clip19(input logic signed [18:0] value);
        if (value > 19'sd32767)
            return 16'sh7fff;
        if (value < -19'sd32768)
            return 16'sh8000;
        return value[15:0];
    endfunction

    always_ff @(posedge clk) begin
        s5_i <= s4_i;
        s5_q <= clip19(corrected_wide);
    end

    // -----------------------------------------------------------------------
    // Stages 2 and 3: table, then cosine and sine
    // -----------------------------------------------------------------------

    (* rom_style = "logic" *) logic [14:0] sine_table [0:255];
    initial begin
        `include "nco_table.svh"
    end

    logic [7:0]         offset;
    logic [14:0]        s2_low, s2_high;
    logic [1:0]         s2_quadrant;
    logic signed [15:0] cosine, sine;

    logic               s2_valid, s2_disc, s3_valid, s3_disc;
    logic [23:0]        s2_time, s3_time;
    logic [15:0]        s2_index, s3_index;
    logic signed [15:0] s3_cos, s3_sin;

    assign offset = s1_address[7:0];

    always_comb begin
        case (s2_quadrant)
            2'd0:    begin cosine =  $signed({1'b0, s2_high}); sine =  $signed({1'b0, s2_low});  end
            2'd1:    begin cosine = -$signed({1'b0, s2_low});  sine =  $signed({1'b0, s2_high}); end
            2'd2:    begin cosine = -$signed({1'b0, s2_high}); sine = -$signed({1'b0, s2_low});  end
            default: begin cosine =  $signed({1'b0, s2_low});  sine = -$signed({1'b0, s2_high}); end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
        s2_disc     <= s1_disc;
        s2_time     <= s1_time;
        s2_index    <= s1_index;
        s2_low      <= sine_table[offset];
        s2_high     <= sine_table[~offset];
        s2_quadrant <= s1_address[9:8];

        s3_disc     <= s2_disc;
        s3_time     <= s2_time;
        s3_index    <= s2_index;
        s3_cos      <= cosine;
        s3_sin      <= sine;
    end

    // Stages 4 and 5 hold the NCO side while q' is formed
    logic               s4_valid, s4_disc, s5_valid, s5_disc;
    logic [23:0]        s4_time, s5_time;
    logic [15:0]        s4_index, s5_index;
    logic signed [15:0] s4_cos, s4_sin, s5_cos, s5_sin;

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
        s4_disc  <= s3_disc;
        s4_time  <= s3_time;
        s4_index <= s3_index;
        s4_cos   <= s3_cos;
        s4_sin   <= s3_sin;
        s5_disc  <= s4_disc;
        s5_time  <= s4_time;
        s5_index <= s4_index;
        s5_cos   <= s4_cos;
        s5_sin   <= s4_sin;
    end

    // -----------------------------------------------------------------------
    // Signs of the samples and of their differences
    // -----------------------------------------------------------------------

    // The pilots repeat every 128 samples, so they cancel in the difference
    // and leave a circular signal for the blind update. Slot n + 1 is read
    // while slot n is written, so a read never meets a write.
    (* ram_style = "block" *) logic [31:0] history [0:127];
    logic [31:0]        history_read, history_old;
    logic               s6_valid, s7_valid, filled;
    logic               s6_late, s7_late;
    logic [2:0]         s6_slot, s7_slot;
    logic signed [15:0] s6_i, s6_q, s7_i, s7_q;
    logic signed [16:0] s7_delta_i, s7_delta_q;

    always_ff @(posedge clk) begin
        if (s5_valid) begin
            history[s5_index[6:0]] <= {s5_i, s5_q};
            history_read           <= history[7'(s5_index[6:0] + 7'd1)];
            history_old            <= history_read;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            filled   <= 1'b0;
        end else begin
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
            if (s7_valid && s7_late)
                filled <= 1'b1;
        end
        s6_late    <= s5_index[7];
        s6_slot    <= s5_index[2:0];
        s6_i       <= s5_i;
        s6_q       <= s5_q;
        s7_late    <= s6_late;
        s7_slot    <= s6_slot;
        s7_i       <= s6_i;
        s7_q       <= s6_q;
        s7_delta_i <= 17'(s6_i) - 17'($signed(history_old[31:16]));
        s7_delta_q <= 17'(s6_q) - 17'($signed(history_old[15:0]));
    end

    // Signs of x^2 - y^2 and of x y as {nonzero, negative} pairs. Values
    // below 16 ADC LSB on both axes give no sign, so a branch without
    // signal, whose DC loop is still settling, leaves the terms alone.
    function automatic logic [3:0] signs_of(input logic signed [16:0] x,
                                            input logic signed [16:0] y);
        logic signed [17:0] sum, difference;
        logic               quiet;
        sum        = 18'(x) + 18'(y);
        difference = 18'(x) - 18'(y);
        quiet      = x < 17'sd256 && x > -17'sd256 && y < 17'sd256 && y > -17'sd256;
        if (quiet || sum == '0 || difference == '0)
            signs_of[3:2] = 2'b00;
        else
            signs_of[3:2] = {1'b1, sum[17] ^ difference[17]};
        if (quiet || x == '0 || y == '0)
            signs_of[1:0] = 2'b00;
        else
            signs_of[1:0] = {1'b1, x[16] ^ y[16]};
    endfunction

    assign sign_write = s7_valid;
    assign sign_slot  = s7_slot;
    assign new_signs  = {signs_of(17'(s7_i), 17'(s7_q)),
                         (filled || s7_late) ? signs_of(s7_delta_i, s7_delta_q) : 4'b0000};

    // -----------------------------------------------------------------------
    // Stage 6: products
    // -----------------------------------------------------------------------

    logic signed [31:0] ic, qs, qc, is_;
    logic               p6_valid, p6_disc;
    logic [23:0]        p6_time;
    logic [15:0]        p6_index;

    always_ff @(posedge clk) begin
        if (rst)
            p6_valid <= 1'b0;
        else
            p6_valid <= s5_valid;
        p6_disc  <= s5_disc;
        p6_time  <= s5_time;
        p6_index <= s5_index;
        ic       <= s5_i * s5_cos;
        qs       <= s5_q * s5_sin;
        qc       <= s5_q * s5_cos;
        is_      <= s5_i * s5_sin;
    end

    // -----------------------------------------------------------------------
    // Stage 7: sum, round and saturate
    // -----------------------------------------------------------------------

    localparam logic signed [32:0] HALF = 33'sd16384;

    logic signed [32:0] sum_i, sum_q;
    logic signed [17:0] wide_i, wide_q;

    assign sum_i  = 33'(ic) + 33'(qs) + HALF;
    assign sum_q  = 33'(qc) - 33'(is_) + HALF;
    assign wide_i = 18'(sum_i >>> 15);
    assign wide_q = 18'(sum_q >>> 15);

    function automatic logic signed [15:0] clip18(input logic signed [17:0] value);
        if (value > 18'sd32767)
            return 16'sh7fff;
        if (value < -18'sd32768)
            return 16'sh8000;
        return value[15:0];
    endfunction

    always_ff @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= p6_valid;
        out_disc  <= p6_disc;
        out_time  <= p6_time;
        out_index <= p6_index;
        out_i     <= clip18(wide_i);
        out_q     <= clip18(wide_q);
    end

    // -----------------------------------------------------------------------
    // Terms for the registers
    // -----------------------------------------------------------------------

    function automatic logic signed [15:0] clip_estimate(input logic signed [17:0] value);
        if (value > 18'sd32767)
            return 16'sh7fff;
        if (value < -18'sd32768)
            return 16'sh8000;
        return value[15:0];
    endfunction

    always_ff @(posedge clk) begin
        iq_gain  <= gain_term[TERM_BITS-1 -: 16];
        iq_phase <= phase_term[TERM_BITS-1 -: 16];
        dc_i     <= clip_estimate(18'(acc_i >>> DC_SHIFT));
        dc_q     <= clip_estimate(18'(acc_q >>> DC_SHIFT));
    end

endmodule
