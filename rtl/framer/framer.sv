// ============================================================================
// framer.sv : soft-value frames, link FIFO and CRC-32
// ============================================================================

module framer (
    input  logic            clk_cmb,
    input  logic            rst_cmb,
    input  logic            hdr_valid,
    input  logic [15:0]     hdr_count,
    input  logic [1:0]      hdr_mod,
    input  logic            hdr_guard,
    input  logic [3:0]      hdr_mask,
    input  logic [15:0]     hdr_scale,
    input  logic            soft_valid,
    input  logic [31:0]     soft_data,
    input  logic            tlr_valid,
    input  logic [3:0]      tlr_drop,
    input  logic [3:0][9:0] tlr_first,
    output logic            overflow,

    input  logic            clk_tx,
    input  logic            rst_tx,
    output logic [15:0]     link_data,
    output logic [3:0]      link_frame,
    output logic            frame_sent,
    output logic            fill_sent
);

    localparam logic [15:0] SYNC_HIGH       = 16'h1ACF;
    localparam logic [15:0] SYNC_LOW        = 16'hFC1D;
    localparam logic [9:0]  NOT_DROPPED     = 10'd1023;
    localparam logic [3:0]  FRAME_FIRST     = 4'b1110;
    localparam logic [3:0]  FRAME_WORD      = 4'b1100;
    localparam logic [3:0]  FRAME_FILL      = 4'b1000;
    localparam logic [31:0] CRC_INIT        = 32'hFFFFFFFF;
    localparam logic [31:0] CRC_POLY        = 32'hEDB88320;

    localparam logic [1:0]  EVENT_HEADER    = 2'd1;
    localparam logic [1:0]  EVENT_SOFT      = 2'd2;
    localparam logic [1:0]  EVENT_TRAILER   = 2'd3;
    localparam int          EVENT_BITS      = 47;
    localparam int          QUEUE_ADDR_BITS = 4;
    localparam int          FIFO_ADDR_BITS  = 8;

    // FIFO entry: flags, then word A (sent first) and word B
    localparam int          ENTRY_FIRST     = 35;
    localparam int          ENTRY_LAST      = 34;
    localparam int          ENTRY_HALF      = 33;
    localparam int          ENTRY_ABORT     = 32;

    function automatic logic [15:0] first_word(input logic [9:0] first);
        return (first == NOT_DROPPED) ? 16'hFFFF : {6'd0, first};
    endfunction

    function automatic logic [15:0] payload_length(input logic [1:0] mod);
        case (mod)
            2'd0:    return 16'd350;
            2'd1:    return 16'd700;
            2'd2:    return 16'd1050;
            default: return 16'd1400;
        endcase
    endfunction

    // CRC-32, reflected, high byte of the word first
    function automatic logic [31:0] crc_step(input logic [31:0] state,
                                             input logic [15:0] word);
        logic [31:0] crc;
        logic        feedback;
        crc = state;
        for (int i = 0; i < 16; i++) begin
            feedback = crc[0] ^ word[(i < 8) ? (i + 8) : (i - 8)];
            crc      = (crc >> 1) ^ (feedback ? CRC_POLY : 32'd0);
        end
        return crc;
    endfunction

    // ========================================================================
    // Write side, clk_cmb
    // ========================================================================

    // ------------------------------------------------------------------------
    // Event queue
    // ------------------------------------------------------------------------
    // The sequencer spends three cycles on a header or trailer, so events
    // queue behind it. An event lost to a full queue marks the next one with
    // a gap, and the frame in progress is then dropped.
    logic [EVENT_BITS-1:0]    queue [1 << QUEUE_ADDR_BITS];
    logic [QUEUE_ADDR_BITS:0] queue_write;
    logic [QUEUE_ADDR_BITS:0] queue_read;
    logic                     queue_full;
    logic                     queue_empty;
    logic                     queue_push;
    logic                     queue_pop;
    logic                     queue_lost;
    logic                     gap_pending;
    logic [1:0]               event_kind;
    logic [43:0]              event_payload;
    logic [EVENT_BITS-1:0]    head;

    assign queue_full  = (queue_write - queue_read) == (QUEUE_ADDR_BITS + 1)'(1 << QUEUE_ADDR_BITS);
    assign queue_empty = queue_write == queue_read;

    always_comb begin
        event_kind    = 2'd0;
        event_payload = '0;
        if (hdr_valid) begin
            event_kind    = EVENT_HEADER;
            event_payload = {hdr_count, hdr_mod, hdr_guard, hdr_mask, hdr_scale, 5'd0};
        end else if (tlr_valid) begin
            event_kind    = EVENT_TRAILER;
            event_payload = {tlr_drop, tlr_first[0], tlr_first[1], tlr_first[2], tlr_first[3]};
        end else if (soft_valid) begin
            event_kind    = EVENT_SOFT;
            event_payload = {soft_data, 12'd0};
        end
    end

    assign queue_push = (event_kind != 2'd0) && !queue_full;
    assign queue_lost = ((event_kind != 2'd0) && queue_full)
                      | (hdr_valid & (tlr_valid | soft_valid))
                      | (tlr_valid & soft_valid);

    always_ff @(posedge clk_cmb) begin
        if (queue_push)
            queue[queue_write[QUEUE_ADDR_BITS-1:0]] <= {gap_pending | queue_lost, event_kind, event_payload};
    end

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb) begin
            queue_write <= '0;
            queue_read  <= '0;
            gap_pending <= 1'b0;
        end else begin
            if (queue_push)
                queue_write <= queue_write + 1'b1;
            if (queue_pop)
                queue_read <= queue_read + 1'b1;
            if (queue_push)
                gap_pending <= 1'b0;
            else if (queue_lost)
                gap_pending <= 1'b1;
        end
    end

    assign head = queue[queue_read[QUEUE_ADDR_BITS-1:0]];

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic        head_gap;
    logic [1:0]  head_kind;
    logic [43:0] head_payload;
    logic        head_valid;

    assign head_gap     = head[46];
    assign head_kind    = head[45:44];
    assign head_payload = head[43:0];
    assign head_valid   = !queue_empty;

    logic        live;
    logic        started;
    logic        dropping;
    logic        abort_owed;
    logic [1:0]  step;
    logic [1:0]  frame_mod;
    logic [31:0] soft_buffer;
    logic [3:0]  soft_count;

    logic        fifo_wfull;
    logic        put;
    logic [35:0] put_entry;

    // Soft packing
    logic [31:0] soft_masked;
    logic [63:0] soft_combined;
    logic [4:0]  soft_total;

    always_comb begin
        case (frame_mod)
            2'd0:    soft_masked = {head_payload[43:36], 24'd0};
            2'd1:    soft_masked = {head_payload[43:28], 16'd0};
            2'd2:    soft_masked = {head_payload[43:20], 8'd0};
            default: soft_masked = head_payload[43:12];
        endcase
        soft_combined = {soft_buffer, 32'd0} | ({soft_masked, 32'd0} >> (4 * soft_count));
        soft_total    = 5'(soft_count) + 5'({frame_mod, 1'b0}) + 5'd2;
    end

    // Entry selection
    logic        drop_now;
    logic        abort_put;
    logic        fail;
    logic        blocked;
    logic        frame_lost;
    logic        advance;
    logic        finish;

    always_comb begin
        put       = 1'b0;
        put_entry = '0;
        advance   = 1'b0;
        finish    = 1'b0;
        drop_now  = head_valid && head_gap && live && !dropping && step == 2'd0;

        if (head_valid && head_kind == EVENT_HEADER) begin
            if (live) begin
                // previous frame never got its trailer
            end else if (abort_owed) begin
                put       = 1'b1;
                put_entry = 36'd1 << ENTRY_ABORT;
            end else begin
                put = 1'b1;
                case (step)
                    2'd0:    put_entry = {4'b1000, SYNC_HIGH, SYNC_LOW};
                    2'd1:    put_entry = {4'b0000, head_payload[43:28],
                                          head_payload[27:26], head_payload[25],
                                          9'd0, head_payload[24:21]};
                    default: put_entry = {4'b0000, head_payload[20:5],
                                          payload_length(head_payload[27:26])};
                endcase
                advance = step == 2'd2;
            end
        end else if (head_valid && head_kind == EVENT_SOFT) begin
            advance = 1'b1;
            if (live && !dropping && !drop_now && soft_total >= 5'd8) begin
                put       = 1'b1;
                put_entry = {4'b0000, soft_combined[63:32]};
            end
        end else if (head_valid && head_kind == EVENT_TRAILER) begin
            if (!live || dropping || drop_now) begin
                advance = 1'b1;
                finish  = live;
            end else if (soft_count != 4'd0) begin
                put       = 1'b1;
                put_entry = {4'b0000, soft_buffer};
            end else begin
                put = 1'b1;
                case (step)
                    2'd0:    put_entry = {4'b0000, 12'd0, head_payload[43:40],
                                          first_word(head_payload[39:30])};
                    2'd1:    put_entry = {4'b0000, first_word(head_payload[29:20]),
                                          first_word(head_payload[19:10])};
                    default: put_entry = {4'b0110, first_word(head_payload[9:0]), 16'd0};
                endcase
                advance = step == 2'd2;
                finish  = advance;
            end
        end else if (head_valid) begin
            advance = 1'b1;
        end else if (abort_owed) begin
            put       = 1'b1;
            put_entry = 36'd1 << ENTRY_ABORT;
        end

        abort_put = put && put_entry[ENTRY_ABORT];
        fail      = put && fifo_wfull && !abort_put;
        blocked   = abort_put && fifo_wfull && head_valid;
    end

    // ------------------------------------------------------------------------
    // Transmitter reset seen from the write side
    // ------------------------------------------------------------------------
    // A transmitter reset empties the FIFO, which the write side cannot see
    // directly. The frame being written and any earlier frame still queued
    // are counted as lost. The queued test uses the level from two cycles
    // back because the FIFO clears its write pointer as the reset arrives.
    logic                    tx_reset_sync;
    logic                    tx_reset_seen;
    logic                    tx_reset_edge;
    logic [FIFO_ADDR_BITS:0] fifo_level;
    logic [FIFO_ADDR_BITS:0] since_last;
    logic                    previous_queued;
    logic [1:0]              previous_history;
    logic                    previous_lost;
    logic                    current_lost;

    cdc_sync u_tx_reset (.clk(clk_cmb), .d(rst_tx), .q(tx_reset_sync));

    assign tx_reset_edge = tx_reset_sync && !tx_reset_seen;
    assign previous_lost = tx_reset_edge && previous_history[1];
    assign current_lost  = tx_reset_edge && live && started && !dropping && !frame_lost;

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb) begin
            tx_reset_seen    <= 1'b0;
            since_last       <= '0;
            previous_queued  <= 1'b0;
            previous_history <= 2'b00;
        end else begin
            tx_reset_seen    <= tx_reset_sync;
            previous_history <= {previous_history[0], previous_queued && fifo_level > since_last};

            if (put && !fifo_wfull && put_entry[ENTRY_LAST]) begin
                since_last      <= '0;
                previous_queued <= 1'b1;
            end else begin
                if (put && !fifo_wfull && !since_last[FIFO_ADDR_BITS])
                    since_last <= since_last + 1'b1;
                if (fifo_level <= since_last || tx_reset_sync)
                    previous_queued <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lost frame count
    // ------------------------------------------------------------------------
    // Several losses can fall in one cycle, so they are queued and leave as
    // one overflow pulse each.
    logic [2:0] losses;
    logic [2:0] losses_pending;

    assign losses = 3'(queue_lost) + 3'(frame_lost) + 3'(previous_lost) + 3'(current_lost);

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb) begin
            losses_pending <= '0;
            overflow       <= 1'b0;
        end else begin
            overflow       <= (losses_pending != 3'd0) || (losses != 3'd0);
            losses_pending <= losses_pending + losses - 3'((losses_pending != 3'd0) || (losses != 3'd0));
        end
    end

    // A frame is lost when one of its entries finds the FIFO full, or when a
    // header arrives before the trailer of the frame in progress
    assign frame_lost = (head_valid && head_kind == EVENT_HEADER && live && !dropping && !head_gap)
                      | fail | blocked;
    assign queue_pop  = head_valid && (advance || fail || blocked);

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb) begin
            live        <= 1'b0;
            started     <= 1'b0;
            dropping    <= 1'b0;
            abort_owed  <= 1'b0;
            step        <= 2'd0;
            frame_mod   <= 2'd0;
            soft_buffer <= '0;
            soft_count  <= '0;
        end else begin
            if (current_lost) begin
                dropping <= 1'b1;
            end else if (head_valid && head_kind == EVENT_HEADER && live) begin
                live       <= 1'b0;
                started    <= 1'b0;
                dropping   <= 1'b0;
                abort_owed <= abort_owed | (started & !dropping);
            end else if (abort_put) begin
                if (!fifo_wfull) begin
                    abort_owed <= 1'b0;
                end else if (head_valid) begin
                    // No room for the abort, so the new frame goes whole
                    live     <= 1'b1;
                    started  <= 1'b0;
                    dropping <= 1'b1;
                end
            end else if (fail) begin
                step <= 2'd0;
                if (head_kind == EVENT_HEADER) begin
                    live       <= 1'b1;
                    dropping   <= 1'b1;
                    started    <= step != 2'd0;
                    abort_owed <= abort_owed | (step != 2'd0);
                end else if (head_kind == EVENT_SOFT) begin
                    dropping   <= 1'b1;
                    abort_owed <= 1'b1;
                end else begin
                    live       <= 1'b0;
                    started    <= 1'b0;
                    dropping   <= 1'b0;
                    abort_owed <= 1'b1;
                end
            end else if (head_valid) begin
                if (drop_now) begin
                    dropping   <= 1'b1;
                    abort_owed <= abort_owed | started;
                end

                case (head_kind)
                    EVENT_HEADER: begin
                        step    <= advance ? 2'd0 : step + 1'b1;
                        started <= 1'b1;
                        if (advance) begin
                            live        <= 1'b1;
                            dropping    <= 1'b0;
                            frame_mod   <= head_payload[27:26];
                            soft_buffer <= '0;
                            soft_count  <= '0;
                        end
                    end

                    EVENT_SOFT: begin
                        if (live && !dropping && !drop_now) begin
                            if (soft_total >= 5'd8) begin
                                soft_buffer <= soft_combined[31:0];
                                soft_count  <= 4'(soft_total - 5'd8);
                            end else begin
                                soft_buffer <= soft_combined[63:32];
                                soft_count  <= 4'(soft_total);
                            end
                        end
                    end

                    default: begin
                        if (put && soft_count != 4'd0) begin
                            soft_buffer <= '0;
                            soft_count  <= '0;
                        end else if (put) begin
                            step <= advance ? 2'd0 : step + 1'b1;
                        end
                        if (finish) begin
                            live     <= 1'b0;
                            started  <= 1'b0;
                            dropping <= 1'b0;
                        end
                    end
                endcase
            end
        end
    end

    // ========================================================================
    // Link FIFO, clk_cmb to clk_tx
    // ========================================================================
    logic [35:0] fifo_rdata;
    logic        fifo_rempty;
    logic        fifo_ren;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH      (36),
        .ADDR_BITS  (FIFO_ADDR_BITS),
        .REGISTERED (1'b1)
    ) u_fifo (
        .wclk   (clk_cmb),
        .wrst   (rst_cmb),
        .wen    (put),
        .wdata  (put_entry),
        .wfull  (fifo_wfull),
        .wlevel (fifo_level),
        .rclk   (clk_tx),
        .rrst   (rst_tx),
        .ren    (fifo_ren),
        .rdata  (fifo_rdata),
        .rempty (fifo_rempty),
        .rlevel ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Transmit side, clk_tx
    // ========================================================================
    typedef enum logic [2:0] {
        TX_IDLE,
        TX_FRAME,
        TX_CRC_WAIT,
        TX_CRC_SETTLE,
        TX_CRC_HIGH,
        TX_CRC_LOW
    } tx_state_t;

    tx_state_t   tx_state;
    tx_state_t   tx_state_next;
    logic        second_word;
    logic        second_word_next;
    logic        bad_crc;
    logic        bad_crc_next;
    logic        send_entry;
    logic [3:0]  send_frame;
    logic        send_counted;
    logic [31:0] crc;
    logic [31:0] crc_data_term;
    logic [31:0] crc_sent;

    // ------------------------------------------------------------------------
    // FIFO word register and two-entry skid buffer
    // ------------------------------------------------------------------------
    // The FIFO's output register sits in the block RAM, and its word is taken
    // into fifo_word, which has no other source and no enable. The read
    // enable is a register that counts the word in flight, and the empty
    // flag only decides whether a word was taken, so the FIFO's reset terms
    // stay off its read path. A word read during a reset of either side is
    // lost with the rest, because the FIFO empties itself the next cycle. The
    // sequencer always decodes the entry register, and the spare register
    // refills it on a pop.
    logic [35:0] fifo_word;
    logic        fifo_word_valid;
    logic        fifo_take;
    logic [35:0] entry;
    logic [35:0] spare;
    logic        entry_valid;
    logic        entry_valid_next;
    logic        spare_valid;
    logic        spare_valid_next;
    logic        entry_pop;

    assign fifo_take        = fifo_ren && !fifo_rempty;
    assign entry_valid_next = entry_pop ? spare_valid || fifo_word_valid
                                        : entry_valid || fifo_word_valid;
    assign spare_valid_next = entry_pop ? spare_valid && fifo_word_valid
                                        : spare_valid || (entry_valid && fifo_word_valid);

    always_ff @(posedge clk_tx) begin
        fifo_word <= fifo_rdata;
        if (entry_pop || !entry_valid)
            entry <= spare_valid ? spare : fifo_word;
        if (entry_pop || !spare_valid)
            spare <= fifo_word;
    end

    always_ff @(posedge clk_tx) begin
        if (rst_tx) begin
            fifo_word_valid <= 1'b0;
            entry_valid     <= 1'b0;
            spare_valid     <= 1'b0;
            fifo_ren        <= 1'b1;
        end else begin
            fifo_word_valid <= fifo_take;
            entry_valid     <= entry_valid_next;
            spare_valid     <= spare_valid_next;
            fifo_ren        <= !spare_valid_next && !(entry_valid_next && fifo_take);
        end
    end

    // ------------------------------------------------------------------------
    // Word sequencer
    // ------------------------------------------------------------------------
    // Decides the next link word from the entry register. The word itself is
    // taken from the next-word registers a cycle later.
    always_comb begin
        tx_state_next    = tx_state;
        second_word_next = second_word;
        bad_crc_next     = bad_crc;
        send_entry       = 1'b0;
        send_frame       = FRAME_FILL;
        send_counted     = 1'b0;
        entry_pop        = 1'b0;

        case (tx_state)
            TX_IDLE: begin
                if (entry_valid) begin
                    if (entry[ENTRY_FIRST] && !entry[ENTRY_ABORT]) begin
                        send_entry       = 1'b1;
                        send_frame       = FRAME_FIRST;
                        send_counted     = 1'b1;
                        bad_crc_next     = 1'b0;
                        second_word_next = !entry[ENTRY_HALF];
                        entry_pop        = entry[ENTRY_HALF];
                        if (entry[ENTRY_HALF] && entry[ENTRY_LAST])
                            tx_state_next = TX_CRC_WAIT;
                        else
                            tx_state_next = TX_FRAME;
                    end else begin
                        // stray entry of a frame cut by a reset
                        entry_pop = 1'b1;
                    end
                end
            end

            TX_FRAME: begin
                if (second_word) begin
                    send_entry       = 1'b1;
                    send_frame       = FRAME_WORD;
                    send_counted     = 1'b1;
                    second_word_next = 1'b0;
                    entry_pop        = 1'b1;
                    if (entry[ENTRY_LAST])
                        tx_state_next = TX_CRC_WAIT;
                end else if (!entry_valid) begin
                    // fill word inside the frame
                end else if (entry[ENTRY_FIRST] || entry[ENTRY_ABORT]) begin
                    // Close the frame with a CRC that cannot match
                    bad_crc_next  = 1'b1;
                    entry_pop     = entry[ENTRY_ABORT];
                    tx_state_next = TX_CRC_WAIT;
                end else begin
                    send_entry       = 1'b1;
                    send_frame       = FRAME_WORD;
                    send_counted     = 1'b1;
                    second_word_next = !entry[ENTRY_HALF];
                    entry_pop        = entry[ENTRY_HALF];
                    if (entry[ENTRY_HALF] && entry[ENTRY_LAST])
                        tx_state_next = TX_CRC_WAIT;
                end
            end

            TX_CRC_WAIT: begin
                tx_state_next = TX_CRC_SETTLE;
            end

            TX_CRC_SETTLE: begin
                tx_state_next = TX_CRC_HIGH;
            end

            TX_CRC_HIGH: begin
                send_frame    = FRAME_WORD;
                tx_state_next = TX_CRC_LOW;
            end

            default: begin
                send_frame    = FRAME_WORD;
                tx_state_next = TX_IDLE;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Next-word registers
    // ------------------------------------------------------------------------
    // Word A is sent while second_word is low, so the half is chosen from
    // registers alone. The selects are one-hot, which leaves two LUT levels
    // in front of link_data.
    logic [15:0] next_data;
    logic [3:0]  next_frame;
    logic        next_entry;
    logic        next_crc_high;
    logic        next_crc_low;
    logic        next_counted;
    logic        next_fill;
    logic        counted;
    logic        term_counted;

    always_ff @(posedge clk_tx)
        next_data <= second_word ? entry[15:0] : entry[31:16];

    always_ff @(posedge clk_tx) begin
        if (rst_tx) begin
            next_frame    <= FRAME_FILL;
            next_entry    <= 1'b0;
            next_crc_high <= 1'b0;
            next_crc_low  <= 1'b0;
            next_counted  <= 1'b0;
            next_fill     <= 1'b0;
        end else begin
            next_frame    <= send_frame;
            next_entry    <= send_entry;
            next_crc_high <= tx_state == TX_CRC_HIGH;
            next_crc_low  <= tx_state == TX_CRC_LOW;
            next_counted  <= send_counted;
            next_fill     <= tx_state != TX_IDLE && send_frame == FRAME_FILL;
        end
    end

    // ------------------------------------------------------------------------
    // Link registers and CRC
    // ------------------------------------------------------------------------
    // The CRC is linear, so the part that depends on a word is computed from
    // the link register and added to the state a cycle later. Two fill words
    // before the CRC words give the last frame word time to be folded in.
    // The register rests at its initial value between frames. bad_crc only
    // changes on a first word or a cut, so it is steady while the CRC words
    // are loaded.
    assign crc_sent = bad_crc ? crc : ~crc;

    // The CRC terms are kept as nets, so that each maps to one LUT of three
    // inputs and the word multiplexer stays at two LUT levels.
    (* keep *) logic [15:0] crc_high_word;
    (* keep *) logic [15:0] crc_low_word;

    assign crc_high_word = {16{next_crc_high}} & crc_sent[31:16];
    assign crc_low_word  = {16{next_crc_low}}  & crc_sent[15:0];

    always_ff @(posedge clk_tx) begin
        if (rst_tx) begin
            tx_state      <= TX_IDLE;
            second_word   <= 1'b0;
            bad_crc       <= 1'b0;
            counted       <= 1'b0;
            term_counted  <= 1'b0;
            crc_data_term <= '0;
            crc           <= CRC_INIT;
            link_data     <= 16'h0000;
            link_frame    <= FRAME_FILL;
            frame_sent    <= 1'b0;
            fill_sent     <= 1'b0;
        end else begin
            tx_state      <= tx_state_next;
            second_word   <= second_word_next;
            bad_crc       <= bad_crc_next;
            counted       <= next_counted;
            term_counted  <= counted;
            crc_data_term <= crc_step(32'd0, link_data);
            link_data     <= ({16{next_entry}} & next_data) | crc_high_word | crc_low_word;
            link_frame    <= next_frame;
            frame_sent    <= next_crc_low;
            fill_sent     <= next_fill;

            if (tx_state == TX_IDLE)
                crc <= CRC_INIT;
            else if (term_counted)
                crc <= crc_step(crc, 16'd0) ^ crc_data_term;
        end
    end

endmodule
