// ============================================================================
// combiner_align.sv : branch admission and lockstep record reading
// ============================================================================

module combiner_align (
    input  logic               clk,
    input  logic               rst,
    input  logic [3:0]         head_valid,
    input  logic [3:0][66:0]   head_data,
    input  logic [3:0][2:0]    head_kind,
    output logic [3:0]         take,
    input  logic [3:0]         cfg_enable,
    input  logic               cfg_guard64,
    input  logic [3:0]         branch_reset,
    input  logic               room,
    input  logic               slot_free,

    output logic               commit,
    output logic [3:0]         commit_mask,
    output logic [3:0]         drop,
    output logic [9:0]         drop_first,
    output logic               run_done,

    output logic               lane_valid,
    output logic [9:0]         lane_carrier,
    output logic [3:0][17:0]   lane_re,
    output logic [3:0][17:0]   lane_im,
    output logic [3:0][17:0]   lane_w
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam int SPAN        = 48;
    localparam int WINDOW      = 52;
    localparam int WAIT_MEMBER = 48;
    localparam int WAIT_LIMIT  = 96;
    localparam int DROP_CYCLES = 96;
    localparam int HOLD_CYCLES = 16;
    localparam int CARRIERS    = 800;
    localparam int PILOTS      = 100;

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] HELD    = 2'd1;
    localparam logic [1:0] MEMBER  = 2'd2;
    localparam logic [1:0] DISCARD = 2'd3;

    // Branch pairs compared in turn
    localparam int PAIRS = 6;

    function automatic logic [1:0] pair_first(input logic [2:0] k);
        case (k)
            3'd3, 3'd4: return 2'd1;
            3'd5:       return 2'd2;
            default:    return 2'd0;
        endcase
    endfunction

    function automatic logic [1:0] pair_second(input logic [2:0] k);
        case (k)
            3'd1, 3'd3: return 2'd2;
            3'd2, 3'd4, 3'd5: return 2'd3;
            default:    return 2'd1;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Head decode
    // ------------------------------------------------------------------------
    logic [23:0] head_time [4];
    logic [3:0]  empty;
    logic [3:0]  is_start;
    logic [3:0]  is_carrier;
    logic [3:0]  is_close;
    logic [3:0]  is_failing;

    logic [17:0] head_re   [4];
    logic [17:0] head_im   [4];
    logic [17:0] head_w    [4];

    for (genvar b = 0; b < 4; b++) begin : g_head
        assign head_time[b]  = head_data[b][64:41];
        assign head_re[b]    = head_data[b][53:36];
        assign head_im[b]    = head_data[b][35:18];
        assign head_w[b]     = head_data[b][17:0];
        assign empty[b]      = !head_valid[b];
        assign is_carrier[b] = head_kind[b][0];
        assign is_start[b]   = head_kind[b][1];
        assign is_close[b]   = head_kind[b][2];
        // bit 31 of a start record, the pilot quality failure
        assign is_failing[b] = head_data[b][26];
    end

    // ------------------------------------------------------------------------
    // Reference, head states and window check
    // ------------------------------------------------------------------------
    logic [3:0]  reference;
    logic [3:0]  reset_seen;
    logic        reference_valid;
    logic [23:0] expected;
    logic [15:0] stale_count;
    logic [1:0]  state [4];
    logic [6:0]  age   [4];
    logic [3:0]  checked;
    logic [3:0]  early;
    logic [3:0]  eligible;

    // One subtractor serves the four branches in turn, so a start record
    // is classified three to six cycles after it reaches the head.
    logic [1:0]         probe;
    logic [1:0]         probe_branch;
    logic               probe_ready;
    logic [23:0]        probe_time;
    logic [1:0]         distance_branch;
    logic               distance_ready;
    logic signed [23:0] distance;

    always_ff @(posedge clk) begin
        if (rst) begin
            probe          <= '0;
            probe_ready    <= 1'b0;
            distance_ready <= 1'b0;
            checked        <= 4'd0;
        end else begin
            probe           <= probe + 2'd1;
            probe_branch    <= probe;
            probe_time      <= head_time[probe];
            probe_ready     <= state[probe] == HELD && !checked[probe] && !commit;
            distance_branch <= probe_branch;
            distance_ready  <= probe_ready && !commit;
            distance        <= $signed(probe_time - expected);
            for (int b = 0; b < 4; b++)
                if (state[b] != HELD || commit)
                    checked[b] <= 1'b0;
            if (distance_ready && state[distance_branch] == HELD && !commit) begin
                checked[distance_branch]  <= 1'b1;
                early[distance_branch]    <= reference_valid && distance < -24'(WINDOW);
                eligible[distance_branch] <= reference_valid && distance <= 24'(WINDOW);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision conditions
    // ------------------------------------------------------------------------
    typedef enum logic [3:0] {
        SEEK, COMPARE, RANK, BASE, OFFSET, SELECT, ACCEPT, BOUNDS, COMMIT, RUN
    } phase_t;

    phase_t      phase;
    logic [3:0]  candidate;
    logic [3:0]  member_held;
    logic [3:0]  expected_members;
    logic        held_any;
    logic        busy;
    logic        all_held;
    logic        member_ready;
    logic [6:0]  wait_count;
    logic        decide;

    always_comb begin
        expected_members = reference_valid ? (reference & cfg_enable) : 4'd0;
        busy         = 1'b0;
        member_ready = 1'b0;
        for (int b = 0; b < 4; b++) begin
            candidate[b]   = state[b] == HELD && checked[b] && !early[b] && cfg_enable[b];
            member_held[b] = candidate[b] && expected_members[b] && eligible[b];
            if (expected_members[b] && state[b] == DISCARD && !empty[b])
                busy = 1'b1;
            if (member_held[b] && age[b] >= 7'(WAIT_MEMBER))
                member_ready = 1'b1;
        end
        held_any = |candidate;
        all_held = (expected_members & ~candidate) == 4'd0;
        // Every enabled branch held means no further start can join, so the
        // minimum wait is skipped. The outcome still depends on timestamps only.
        // A missing member is not awaited once the first held member has
        // waited 48 cycles, because nothing later can fit within 48 samples of
        // it, and every cycle of waiting fills the other FIFOs.
        decide = phase == SEEK && held_any && !busy && slot_free
              && ((all_held && (candidate == cfg_enable
                                || (|member_held ? member_ready : wait_count >= 7'(WAIT_MEMBER))))
                  || (|member_held ? member_ready && wait_count >= 7'(WAIT_MEMBER)
                                   : wait_count >= 7'(WAIT_LIMIT)));
    end

    // ------------------------------------------------------------------------
    // Decision arithmetic, one shared subtractor
    // ------------------------------------------------------------------------
    logic [3:0]         order_set;
    logic [3:0]         order_member;
    logic [3:0]         order_failing;
    logic [3:0]         commit_set;
    logic [23:0]        order_time [4];
    logic [3:0]         precedes   [4];
    logic [2:0]         pair;
    logic [1:0]         rank       [4];
    logic [23:0]        base_time;
    logic signed [11:0] offset     [4];
    logic [1:0]         admit_rank;
    logic [1:0]         last_rank;
    logic [2:0]         order_count;
    logic               select_valid;
    logic [1:0]         select_branch;
    logic signed [11:0] select_offset;
    logic signed [11:0] span_low;
    logic signed [11:0] span_high;
    logic signed [11:0] span_lower;
    logic signed [11:0] span_upper;
    // Operands are registered, then their difference, so a result lands
    // two cycles after its pair is issued.
    logic               issue_valid;
    logic               issue_offset;
    logic [2:0]         issue_index;
    logic               operand_valid;
    logic               operand_offset;
    logic [2:0]         operand_index;
    logic [23:0]        operand_left;
    logic [23:0]        operand_right;
    logic               result_valid;
    logic               result_offset;
    logic [2:0]         result_index;
    logic [23:0]        difference;
    logic signed [11:0] clamped;
    logic               first_leads;

    always_comb begin
        issue_valid  = (phase == COMPARE && pair < 3'(PAIRS)) || (phase == OFFSET && pair < 3'd4);
        issue_offset = phase == OFFSET;
        issue_index  = pair;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            result_valid  <= 1'b0;
        end else begin
            operand_valid <= issue_valid;
            result_valid  <= operand_valid;
        end
        operand_offset <= issue_offset;
        operand_index  <= issue_index;
        operand_left   <= issue_offset ? order_time[issue_index[1:0]] : order_time[pair_first(issue_index)];
        operand_right  <= issue_offset ? base_time : order_time[pair_second(issue_index)];
        result_offset  <= operand_offset;
        result_index   <= operand_index;
        difference     <= operand_left - operand_right;
    end

    always_comb begin
        if (difference[23:11] == 13'd0 || (difference[23:11] == 13'h1FFF && difference[10:0] != 11'd0))
            clamped = $signed(difference[11:0]);
        else
            clamped = difference[23] ? -12'sd2047 : 12'sd2047;
        if (order_member[pair_first(result_index)] != order_member[pair_second(result_index)])
            first_leads = order_member[pair_first(result_index)];
        else
            first_leads = difference[23] || difference == 24'd0;
    end

    // ------------------------------------------------------------------------
    // Symbol run
    // ------------------------------------------------------------------------
    logic [3:0]  active;
    logic [9:0]  carrier;
    logic        carriers_left;
    logic [6:0]  stall_count;
    logic [4:0]  hold_count;
    logic [3:0]  stalled;
    logic [3:0]  drop_now;
    logic [3:0]  ready_ok;
    logic        go;
    logic        go_zero;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            ready_ok[b] = !active[b] || is_carrier[b];
            drop_now[b] = active[b] && (is_close[b] || is_start[b] || (stalled[b] && empty[b]));
        end
        // A member about to be dropped is never ready, so drops need not
        // enter this term.
        go      = phase == RUN && carriers_left && room && |active && &ready_ok;
        go_zero = phase == RUN && carriers_left && room && !(|active);
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            take[b] = 1'b0;
            case (state[b])
                IDLE:    take[b] = !empty[b] && (!is_start[b] || !cfg_enable[b]);
                HELD:    take[b] = order_set[b] ? phase == COMMIT
                                        : checked[b] && (early[b] || !cfg_enable[b]);
                MEMBER:  take[b] = active[b] && (go || is_close[b]);
                DISCARD: take[b] = !empty[b] && !is_start[b];
            endcase
        end
    end

    assign drop = (phase == RUN) ? drop_now : 4'd0;
    assign drop_first = (carrier < 10'(PILOTS)) ? 10'd0 : carrier - 10'(PILOTS);

    // ------------------------------------------------------------------------
    // Control sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            phase           <= SEEK;
            reference       <= 4'd0;
            reference_valid <= 1'b0;
            reset_seen      <= 4'd0;
            expected        <= '0;
            stale_count     <= '0;
            wait_count      <= '0;
            active          <= 4'd0;
            carrier         <= '0;
            carriers_left   <= 1'b0;
            commit_set      <= 4'd0;
            commit_mask     <= 4'd0;
            order_set       <= 4'd0;
            order_failing   <= 4'd0;
            order_member    <= 4'd0;
            pair            <= '0;
            admit_rank      <= '0;
            last_rank       <= '0;
            order_count     <= '0;
            commit          <= 1'b0;
            run_done        <= 1'b0;
            stall_count     <= '0;
            hold_count      <= '0;
            stalled         <= 4'd0;
            for (int b = 0; b < 4; b++) begin
                state[b] <= IDLE;
                age[b]   <= '0;
            end
        end else begin
            commit   <= 1'b0;
            run_done <= 1'b0;

            // Head states outside the decision
            // A head that the decision in progress has taken stays held until
            // COMMIT, even if its branch is disabled, because popping its
            // records would let it join the set part-way into its symbol.
            for (int b = 0; b < 4; b++) begin
                case (state[b])
                    IDLE:
                        if (is_start[b] && cfg_enable[b])
                            state[b] <= HELD;
                    HELD:
                        if (checked[b] && (early[b] || !cfg_enable[b]) && !order_set[b])
                            state[b] <= DISCARD;
                    DISCARD:
                        if (is_start[b] || is_close[b])
                            state[b] <= IDLE;
                    default: ;
                endcase
                if (state[b] != HELD)
                    age[b] <= '0;
                else if (age[b] != 7'd127)
                    age[b] <= age[b] + 7'd1;
            end

            // Wait and stale counters
            if (phase != SEEK || !held_any)
                wait_count <= '0;
            else if (!busy && wait_count != 7'd127)
                wait_count <= wait_count + 7'd1;

            if (stale_count == 16'hFFFF)
                reference_valid <= 1'b0;
            else
                stale_count <= stale_count + 16'd1;

            // Reference lapse after resets or drops
            // Once every reference member has been reset or dropped, the next
            // starts carry timestamps unrelated to the expected one.
            reset_seen <= reset_seen | branch_reset;
            if ((reference & ~reset_seen) == 4'd0)
                reference_valid <= 1'b0;

            case (phase)
                SEEK:
                    if (decide) begin
                        order_set     <= candidate;
                        order_member  <= member_held;
                        order_failing <= is_failing;
                        order_count  <= 3'(candidate[0]) + 3'(candidate[1])
                                      + 3'(candidate[2]) + 3'(candidate[3]);
                        for (int b = 0; b < 4; b++)
                            order_time[b] <= head_time[b];
                        pair  <= '0;
                        phase <= COMPARE;
                    end

                COMPARE: begin
                    if (issue_valid)
                        pair <= pair + 3'd1;
                    if (result_valid) begin
                        precedes[pair_first(result_index)][pair_second(result_index)] <= first_leads;
                        precedes[pair_second(result_index)][pair_first(result_index)] <= !first_leads;
                        if (result_index == 3'(PAIRS - 1))
                            phase <= RANK;
                    end
                end

                RANK: begin
                    for (int b = 0; b < 4; b++) begin
                        logic [1:0] r;
                        r = 2'd0;
                        for (int a = 0; a < 4; a++)
                            if (a != b && order_set[a] && precedes[a][b])
                                r = r + 2'd1;
                        rank[b] <= r;
                    end
                    phase <= BASE;
                end

                BASE: begin
                    commit_set <= 4'd0;
                    for (int b = 0; b < 4; b++)
                        if (order_set[b] && rank[b] == 2'd0) begin
                            base_time     <= order_time[b];
                            commit_set[b] <= 1'b1;
                        end
                    last_rank <= 2'(order_count - 3'd1);
                    pair  <= '0;
                    phase <= OFFSET;
                end

                OFFSET: begin
                    if (issue_valid)
                        pair <= pair + 3'd1;
                    if (result_valid && result_offset) begin
                        offset[result_index[1:0]] <= clamped;
                        if (result_index == 3'd3) begin
                            span_low   <= '0;
                            span_high  <= '0;
                            span_lower <= -12'(SPAN);
                            span_upper <= 12'(SPAN);
                            admit_rank <= 2'd1;
                            if (last_rank == 2'd0)
                                phase <= COMMIT;
                            else
                                phase <= SELECT;
                        end
                    end
                end

                SELECT: begin
                    select_valid <= 1'b0;
                    for (int b = 0; b < 4; b++)
                        if (order_set[b] && rank[b] == admit_rank) begin
                            select_valid  <= 1'b1;
                            select_branch <= 2'(b);
                            select_offset <= offset[b];
                        end
                    phase <= ACCEPT;
                end

                // The span stays within 48 exactly when the new offset lies
                // between the highest offset less 48 and the lowest plus 48.
                ACCEPT: begin
                    if (select_valid && select_offset >= span_lower && select_offset <= span_upper) begin
                        commit_set[select_branch] <= 1'b1;
                        if (select_offset < span_low)
                            span_low <= select_offset;
                        if (select_offset > span_high)
                            span_high <= select_offset;
                    end
                    phase <= BOUNDS;
                end

                BOUNDS: begin
                    span_upper <= span_low + 12'(SPAN);
                    span_lower <= span_high - 12'(SPAN);
                    admit_rank <= admit_rank + 2'd1;
                    if (admit_rank == last_rank)
                        phase <= COMMIT;
                    else
                        phase <= SELECT;
                end

                // An admitted branch whose pilots failed stays in the
                // reference but is discarded like a branch left out.
                COMMIT: begin
                    for (int b = 0; b < 4; b++)
                        if (order_set[b])
                            state[b] <= commit_set[b] && !order_failing[b] ? MEMBER : DISCARD;
                    stall_count     <= '0;
                    hold_count      <= '0;
                    stalled         <= 4'd0;
                    reference       <= commit_set;
                    reference_valid <= 1'b1;
                    reset_seen      <= branch_reset;
                    stale_count     <= '0;
                    expected        <= base_time + 24'(span_low)
                                     + (cfg_guard64 ? 24'd1088 : 24'd1152);
                    active          <= commit_set & ~order_failing;
                    commit_mask     <= commit_set & ~order_failing;
                    carrier         <= '0;
                    carriers_left   <= 1'b1;
                    commit          <= 1'b1;
                    order_set       <= 4'd0;
                    phase           <= RUN;
                end

                RUN: begin
                    for (int b = 0; b < 4; b++) begin
                        if (drop_now[b]) begin
                            active[b]    <= 1'b0;
                            reference[b] <= 1'b0;
                            state[b]     <= is_start[b] || is_close[b] ? IDLE : DISCARD;
                        end
                        stalled[b] <= active[b] && carriers_left && room && empty[b]
                                    && (stall_count >= 7'(DROP_CYCLES - 2)
                                        || hold_count >= 5'(HOLD_CYCLES - 2));
                    end

                    // Shared stall counters
                    // A head that holds a record keeps it until the next read, so
                    // a member empty now has been empty since the last read, and
                    // hold_count is how long it has kept a waiting record unread.
                    if (go || go_zero) begin
                        stall_count <= '0;
                        hold_count  <= '0;
                    end else if (carriers_left && room && |(active & empty)) begin
                        if (stall_count != 7'd127)
                            stall_count <= stall_count + 7'd1;
                        if (|(active & ~empty) && hold_count != 5'd31)
                            hold_count <= hold_count + 5'd1;
                    end
                    if (go || go_zero) begin
                        carrier <= carrier + 10'd1;
                        if (carrier == 10'(CARRIERS - 1)) begin
                            carriers_left <= 1'b0;
                            for (int b = 0; b < 4; b++)
                                if (active[b])
                                    state[b] <= DISCARD;
                            active   <= 4'd0;
                            run_done <= 1'b1;
                            phase    <= SEEK;
                        end
                    end
                end

                default: phase <= SEEK;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Lanes of the carrier being read
    // ------------------------------------------------------------------------
    // An unread lane is zeroed after its register by lane_read rather than by
    // a synchronous clear, so the lockstep decision drives four flip-flops
    // instead of the set or reset of 216. The outputs are unchanged, cycle
    // for cycle.
    logic [3:0]  lane_read;
    logic [17:0] lane_re_q [4];
    logic [17:0] lane_im_q [4];
    logic [17:0] lane_w_q  [4];

    always_ff @(posedge clk) begin
        if (rst)
            lane_valid <= 1'b0;
        else
            lane_valid <= go || go_zero;
        lane_carrier <= carrier;
        for (int b = 0; b < 4; b++) begin
            lane_read[b] <= go && active[b];
            lane_re_q[b] <= head_re[b];
            lane_im_q[b] <= head_im[b];
            lane_w_q[b]  <= head_w[b];
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_lane
        assign lane_re[b] = lane_read[b] ? lane_re_q[b] : '0;
        assign lane_im[b] = lane_read[b] ? lane_im_q[b] : '0;
        assign lane_w[b]  = lane_read[b] ? lane_w_q[b]  : '0;
    end

endmodule
