// ============================================================================
// estimator.sv : pilot channel estimate, branch records, carrier search
// ============================================================================

module estimator (
    input  logic               clk,
    input  logic               rst,

    input  logic               fft_valid,
    input  logic               fft_first,
    input  logic signed [17:0] fft_re,
    input  logic signed [17:0] fft_im,

    input  logic [5:0]         gain,
    input  logic [23:0]        timestamp,
    input  logic [7:0]         sequence_number,
    input  logic [6:0]         nco_bin,
    input  logic               track,
    // the port name is fixed by the branch, and Verilator only warns that
    // it is also a C library name
    /* verilator lint_off SYMRSVDWORD */
    input  logic               abort,
    /* verilator lint_on SYMRSVDWORD */

    output logic               rec_valid,
    output logic [71:0]        rec_data,
    input  logic               rec_full,
    output logic               drop_event,

    input  logic               search,
    input  logic               guard_fail,
    output logic               sym_done,
    output logic               pilot_pass,
    output logic [9:0]         pilot_snr,
    output logic               shift_valid,
    output logic signed [2:0]  shift
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [10:0] IDLE = 11'd1024;

    localparam logic [1:0] KIND_CARRIER = 2'd0;
    localparam logic [1:0] KIND_START   = 2'd1;
    localparam logic [1:0] KIND_END     = 2'd2;
    localparam logic [1:0] KIND_ABORT   = 2'd3;

    // PRBS9 pilot signs by pilot index (bin / 8), 1 for c = -1
    function automatic logic [127:0] pilot_signs();
        logic [8:0]   register;
        logic [127:0] signs;
        logic [6:0]   index;
        register = 9'h1FF;
        signs    = '0;
        for (int frequency = -400; frequency <= 400; frequency += 8) begin
            if (frequency != 0) begin
                index        = 7'(((frequency + 1024) % 1024) / 8);
                signs[index] = register[8];
                register     = {register[7:0], register[8] ^ register[4]};
            end
        end
        return signs;
    endfunction

    localparam logic [127:0] PILOT_NEGATIVE = pilot_signs();

    function automatic logic is_pilot_index(input logic [6:0] index);
        return (index >= 7'd1 && index <= 7'd50) || index >= 7'd78;
    endfunction

    // +-8, +-392 and +-400 keep their own value in the pilot records
    function automatic logic is_own_pilot(input logic [6:0] index);
        return index == 7'd1 || index == 7'd127 || index == 7'd49
            || index == 7'd79 || index == 7'd50 || index == 7'd78;
    endfunction

    function automatic logic is_data_position(input logic [9:0] place);
        logic [9:0] reversed;
        for (int b = 0; b < 10; b++)
            reversed[b] = place[9 - b];
        return reversed[2:0] != 3'd0 && (reversed <= 10'd400 || reversed >= 10'd624);
    endfunction

    // Saturation looks only at the bits above the field, so that no wide
    // comparator is built.
    function automatic logic signed [17:0] clip(input logic signed [39:0] value);
        if (&value[39:17] || !(|value[39:17]))
            return value[17:0];
        return value[39] ? -18'sd131072 : 18'sd131071;
    endfunction

    function automatic logic [17:0] clip_weight(input logic signed [39:0] value);
        if (value[39])
            return 18'd0;
        if (|value[38:18])
            return 18'd262143;
        return value[17:0];
    endfunction

    // OR term of the pilot level, x or -x - 1
    function automatic logic [16:0] folded(input logic signed [17:0] value);
        return value[16:0] ^ {17{value[17]}};
    endfunction

    // Record shift from the leading one p of the pilot level, 26 - 2p below
    // bit 12 and at most 15
    function automatic logic [3:0] shift_of(input logic [16:0] level);
        casez (level)
            17'b1????????????????,
            17'b01???????????????,
            17'b001??????????????,
            17'b0001?????????????,
            17'b00001????????????: return 4'd0;
            17'b000001???????????: return 4'd4;
            17'b0000001??????????: return 4'd6;
            17'b00000001?????????: return 4'd8;
            17'b000000001????????: return 4'd10;
            17'b0000000001???????: return 4'd12;
            17'b00000000001??????: return 4'd14;
            default:               return 4'd15;
        endcase
    endfunction

    function automatic logic signed [17:0] negate(input logic signed [17:0] value);
        return value == -18'sd131072 ? 18'sd131071 : -value;
    endfunction

    // (x + 1) >> 1 on a value already shifted down by all but one bit, which
    // rounds half up without a wide adder
    function automatic logic signed [25:0] halve(input logic signed [25:0] value);
        logic signed [25:0] sum;
        sum = value + 26'sd1;
        return sum >>> 1;
    endfunction

    // Mantissa G of the inverse gain of each code, 2^13 at code 32. The
    // record exponent of the code is applied by the combiner.
    function automatic logic [16:0] gain_factor(input logic [5:0] code);
        case (code)
            6'd0 : gain_factor = 17'd6340;    6'd1 : gain_factor = 17'd5036;
            6'd2 : gain_factor = 17'd8000;    6'd3 : gain_factor = 17'd6355;
            6'd4 : gain_factor = 17'd5048;    6'd5 : gain_factor = 17'd8019;
            6'd6 : gain_factor = 17'd6370;    6'd7 : gain_factor = 17'd5060;
            6'd8 : gain_factor = 17'd8038;    6'd9 : gain_factor = 17'd6385;
            6'd10: gain_factor = 17'd5072;    6'd11: gain_factor = 17'd8057;
            6'd12: gain_factor = 17'd6400;    6'd13: gain_factor = 17'd5084;
            6'd14: gain_factor = 17'd8076;    6'd15: gain_factor = 17'd6415;
            6'd16: gain_factor = 17'd5096;    6'd17: gain_factor = 17'd8095;
            6'd18: gain_factor = 17'd6430;    6'd19: gain_factor = 17'd5108;
            6'd20: gain_factor = 17'd8115;    6'd21: gain_factor = 17'd6446;
            6'd22: gain_factor = 17'd5120;    6'd23: gain_factor = 17'd8134;
            6'd24: gain_factor = 17'd6461;    6'd25: gain_factor = 17'd5132;
            6'd26: gain_factor = 17'd8153;    6'd27: gain_factor = 17'd6476;
            6'd28: gain_factor = 17'd5144;    6'd29: gain_factor = 17'd8173;
            6'd30: gain_factor = 17'd6492;    6'd31: gain_factor = 17'd5157;
            6'd32: gain_factor = 17'd8192;    6'd33: gain_factor = 17'd6507;
            6'd34: gain_factor = 17'd5169;    6'd35: gain_factor = 17'd4106;
            6'd36: gain_factor = 17'd6523;    6'd37: gain_factor = 17'd5181;
            6'd38: gain_factor = 17'd4115;    6'd39: gain_factor = 17'd6538;
            6'd40: gain_factor = 17'd5193;    6'd41: gain_factor = 17'd4125;
            6'd42: gain_factor = 17'd6554;    6'd43: gain_factor = 17'd5206;
            6'd44: gain_factor = 17'd4135;    6'd45: gain_factor = 17'd6569;
            6'd46: gain_factor = 17'd5218;    6'd47: gain_factor = 17'd4145;
            6'd48: gain_factor = 17'd6585;    6'd49: gain_factor = 17'd5230;
            6'd50: gain_factor = 17'd4155;    6'd51: gain_factor = 17'd6600;
            6'd52: gain_factor = 17'd5243;    6'd53: gain_factor = 17'd4165;
            6'd54: gain_factor = 17'd6616;    6'd55: gain_factor = 17'd5255;
            6'd56: gain_factor = 17'd4174;    6'd57: gain_factor = 17'd6632;
            6'd58: gain_factor = 17'd5268;    6'd59: gain_factor = 17'd4184;
            6'd60: gain_factor = 17'd6648;    6'd61: gain_factor = 17'd5280;
            6'd62: gain_factor = 17'd4194;    default: gain_factor = 17'd6663;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Pipeline tag, constant along the pipeline
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       token;
        logic       aborted;
        logic       first;
        logic       last;
        logic       start_slot;
        logic       records;
        logic       pilot;
        logic       data;
        logic       search_pilot;
        logic       search_bin;
        logic       good_pair;
        logic       replay;
        logic       own;
        logic [2:0] boundary;
        logic       search_symbol;
        logic [2:0] offset;
        logic [9:0] bin;
    } tag_t;

    localparam int LAST_STAGE = 13;

    // Each search offset has its bins in one block of 128 output positions
    // (0 in positions 0 to 127, +2 in 256 to 383, -2 in 384 to 511, +1 in
    // 512 to 639, -1 in 896 to 1021), so one sum serves all five, read out
    // as the next block begins.
    localparam logic [2:0] BOUNDARY_NONE    = 3'd0;
    localparam logic [2:0] BOUNDARY_PILOTS  = 3'd1;
    localparam logic [2:0] BOUNDARY_PLUS_2  = 3'd2;
    localparam logic [2:0] BOUNDARY_MINUS_2 = 3'd3;
    localparam logic [2:0] BOUNDARY_PLUS_1  = 3'd4;
    localparam logic [2:0] BOUNDARY_MINUS_1 = 3'd5;

    tag_t [LAST_STAGE:1] tag;

    // ------------------------------------------------------------------------
    // Symbol state at the input
    // ------------------------------------------------------------------------

    logic [10:0] count;
    logic        page;
    logic        symbol_search;
    logic        symbol_sent;
    logic        symbol_aborted;
    logic [23:0] descriptor_time;
    logic [5:0]  descriptor_gain;
    logic [7:0]  descriptor_sequence;
    logic [6:0]  descriptor_nco;

    logic       in_progress;
    logic       take;
    logic       starting;
    logic [9:0] position;
    logic       item_search;
    logic       item_sent;
    logic       item_aborted;
    logic       token;

    assign starting     = fft_valid && fft_first;
    assign take         = fft_valid && (fft_first || in_progress);
    assign position     = fft_first ? 10'd0 : count[9:0];
    assign item_search  = fft_first ? search : symbol_search;
    assign item_sent    = fft_first ? (track && !search) : symbol_sent;
    assign item_aborted = starting ? abort : (symbol_aborted || abort);

    // An abort ends the symbol in progress. A new first output while a symbol
    // is still in progress ends the old one the same way.
    assign token = (starting && in_progress)
                || (abort && in_progress && !symbol_aborted && !starting);

    // in_progress is kept as a register beside count (count != IDLE), to
    // take the 11-bit compare off the feed decode
    always_ff @(posedge clk) begin
        if (rst) begin
            count          <= IDLE;
            in_progress    <= 1'b0;
            page           <= 1'b0;
            symbol_search  <= 1'b0;
            symbol_sent    <= 1'b0;
            symbol_aborted <= 1'b0;
        end else begin
            if (take) begin
                count       <= {1'b0, position} + 11'd1;
                in_progress <= position != 10'd1023;
            end
            if (starting) begin
                page          <= !page;
                symbol_search <= search;
                symbol_sent   <= track && !search;
            end
            if (starting || in_progress)
                symbol_aborted <= item_aborted;
        end
    end

    always_ff @(posedge clk) begin
        if (starting) begin
            descriptor_time     <= timestamp;
            descriptor_gain     <= gain;
            descriptor_sequence <= sequence_number;
            descriptor_nco      <= nco_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Feed: live outputs, pilot replay, data queue
    // ------------------------------------------------------------------------
    // A tracking symbol's pilot records need the whole pilot table, so its
    // live outputs past position 127 are held in the queue while the pilots
    // are replayed from it. The queue then feeds the data carriers, skipping
    // nulls, until it meets the live stream, which is by position 1015
    // without bubbles. Nulls never sit at two neighbouring positions above
    // 127.

    localparam logic [1:0] FEED_LIVE   = 2'd0;
    localparam logic [1:0] FEED_REPLAY = 2'd1;
    localparam logic [1:0] FEED_QUEUE  = 2'd2;

    logic [1:0]  feed;
    logic [6:0]  replay_position;
    logic [9:0]  queue_position;
    logic [9:0]  queue_after;
    logic        abort_held;
    logic [9:0]  abort_position;
    logic        queue_ready;
    logic        queue_inject;
    logic        queue_meets;
    logic [2:0]  pace;
    logic        queue_low;
    logic        pause;

    logic        replay_start;
    logic        leave_queue;
    logic        use_replay;
    logic        use_buffer;
    logic        queue_bypass;
    logic        queue_hold;
    logic        queue_wait;
    logic        queue_step;
    logic        force_token;
    logic        hold_abort;

    logic [1:0]  feed_next;
    logic [9:0]  queue_position_next;
    logic [9:0]  queue_after_next;
    logic        abort_held_next;
    logic [9:0]  abort_position_next;

    function automatic logic [9:0] next_data(input logic [9:0] current);
        return is_data_position(current + 10'd1) ? current + 10'd1
                                                  : current + 10'd2;
    endfunction

    assign replay_start = feed == FEED_LIVE && take && !fft_first
                       && position == 10'd127 && item_sent && !item_aborted;

    assign leave_queue  = starting || queue_inject || (token && !queue_ready);
    assign use_replay   = feed == FEED_REPLAY && !starting;
    // The queue skips every eighth cycle below position 720, which keeps
    // its early records near the combiner's 84 MHz and still meets the FFT
    // before position 1023. At the full rate the combiner FIFO reached 127 of
    // 128 words with branches 47 samples apart.
    assign pause        = &pace && queue_low;
    assign queue_bypass = feed == FEED_QUEUE && !leave_queue && !queue_ready
                       && take && queue_meets;

    // The entry selects are written out per queue_ready rather than through
    // leave_queue and token, which sat ahead of every field of stage 1. They
    // are the same functions.
    assign queue_hold   = feed == FEED_QUEUE && !starting && !queue_inject;
    assign use_buffer   = queue_hold && queue_ready && !pause;
    assign queue_wait   = queue_hold && (queue_ready ? pause
                                                     : !token && !(take && queue_meets));
    assign queue_step   = use_buffer || queue_bypass;
    assign force_token  = (feed != FEED_LIVE && starting)
                       || (feed == FEED_QUEUE && queue_inject && !starting);
    assign hold_abort   = token && !starting
                       && (use_replay || (feed == FEED_QUEUE && !leave_queue));

    // queue_ready and queue_inject are registered from the next state,
    // because their compares sat in front of the whole stage 1 decode
    always_comb begin
        feed_next           = feed;
        queue_position_next = queue_position;
        queue_after_next    = queue_after;
        abort_held_next     = abort_held;
        abort_position_next = abort_position;
        case (feed)
            FEED_LIVE: begin
                abort_held_next = 1'b0;
                if (replay_start)
                    feed_next = FEED_REPLAY;
            end
            FEED_REPLAY: begin
                queue_position_next = 10'd128;
                queue_after_next    = next_data(10'd128);
                if (starting)
                    feed_next = FEED_LIVE;
                else if (replay_position == 7'd127)
                    feed_next = FEED_QUEUE;
            end
            default: begin
                if (queue_step) begin
                    queue_position_next = queue_after;
                    queue_after_next    = next_data(queue_after);
                end
                if (leave_queue || (queue_step && queue_position == 10'd1023))
                    feed_next = FEED_LIVE;
            end
        endcase
        if (hold_abort) begin
            abort_held_next     = 1'b1;
            abort_position_next = count[9:0];
        end
    end

    // Ready, inject and meet compares, per candidate
    // Each candidate of the next queue position is compared from registers
    // alone and the feed decode only selects the result, because fft_first
    // and abort reach these registers through the whole decode.
    logic [2:0][9:0] candidate;
    logic [2:0]      ready_keep, ready_step, ready_first;
    logic [2:0]      inject_held, inject_here;
    logic [2:0]      same_keep, same_step, same_first;
    logic [2:0]      low;
    logic [1:0]      pick;
    logic            ready_next, inject_next, meets_next;

    assign candidate = {10'd128, queue_after, queue_position};

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            ready_keep[c]  = {1'b0, candidate[c]} < count;
            ready_step[c]  = candidate[c] <= count[9:0];
            ready_first[c] = candidate[c] == 10'd0;
            inject_held[c] = candidate[c] >= abort_position;
            inject_here[c] = candidate[c] >= count[9:0];
            same_keep[c]   = candidate[c] == count[9:0];
            same_step[c]   = candidate[c] == count[9:0] + 10'd1;
            same_first[c]  = candidate[c] == 10'd1;
            low[c]         = candidate[c] < 10'd720;
        end
    end

    assign pick        = feed == FEED_REPLAY ? 2'd2 : queue_step ? 2'd1 : 2'd0;
    assign ready_next  = starting ? ready_first[pick]
                       : take     ? ready_step[pick] : ready_keep[pick];
    assign inject_next = abort_held_next
                         && (hold_abort ? inject_here[pick] : inject_held[pick]);
    assign meets_next  = starting ? same_first[pick]
                       : take     ? same_step[pick] : same_keep[pick];

    always_ff @(posedge clk) begin
        if (rst) begin
            feed            <= FEED_LIVE;
            replay_position <= 7'd0;
            queue_position  <= 10'd0;
            queue_after     <= 10'd0;
            abort_held      <= 1'b0;
            abort_position  <= 10'd0;
            queue_ready     <= 1'b0;
            queue_inject    <= 1'b0;
            queue_meets     <= 1'b1;
            queue_low       <= 1'b1;
            pace            <= 3'd0;
        end else begin
            pace            <= pace + 3'd1;
            feed            <= feed_next;
            replay_position <= feed == FEED_REPLAY ? replay_position + 7'd1 : 7'd0;
            queue_position  <= queue_position_next;
            queue_after     <= queue_after_next;
            abort_held      <= abort_held_next;
            abort_position  <= abort_position_next;
            queue_ready     <= ready_next;
            queue_inject    <= inject_next;
            queue_meets     <= meets_next;
            queue_low       <= low[pick];
        end
    end

`ifndef SYNTHESIS
    // checked only after the first reset, because the top-level testbench
    // clocks the unit before its reset arrives
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        if (reset_seen && !rst && queue_meets != (count[9:0] == queue_position))
            $error("estimator: queue_meets differs from the queue compare");
        if (reset_seen && !rst && queue_low != (queue_position < 10'd720))
            $error("estimator: queue_low differs from the queue compare");
        if (reset_seen && !rst && in_progress != (count != IDLE))
            $error("estimator: in_progress differs from count");
    end
`endif

    // Every live output is written at its position, so the replay finds the
    // pilots at 0 to 127 and the queue finds the data carriers. The replay
    // ends before the live stream reaches position 512.
    logic [35:0] queue_data;
    logic        buffered1;

    estimator_ram #(.ADDRESS_BITS(9)) queue (
        .clk           (clk),
        .write_enable  (take),
        .write_address (position[8:0]),
        .write_data    ({fft_re, fft_im}),
        .read_address  (use_replay ? {2'd0, replay_position} : queue_position[8:0]),
        .read_data     (queue_data)
    );

    // ------------------------------------------------------------------------
    // Stage 1: decode
    // ------------------------------------------------------------------------

    logic [9:0] bin;
    logic [6:0] index;
    logic [2:0] offset;
    logic [6:0] search_index;
    logic       is_pilot;
    logic       is_data;
    logic       is_search_bin;
    logic       is_good_pair;
    logic [6:0] replay_index;
    logic [9:0] queue_bin;

    logic [9:0] count_bin;
    logic [6:0] count_index;
    logic [2:0] count_offset;
    logic [6:0] count_search_index;
    logic       count_pilot;
    logic [2:0] count_boundary;

    always_comb begin
        for (int b = 0; b < 10; b++) begin
            bin[b]       = position[9 - b];
            count_bin[b] = count[9 - b];
            queue_bin[b] = queue_position[9 - b];
        end
        for (int b = 0; b < 7; b++)
            replay_index[b] = replay_position[6 - b];
    end

    assign index  = bin[9:3];
    assign offset = bin[2:0];

    // Flags decoded from count
    // Position 0 is the DC bin, which is neither a pilot, a data carrier nor
    // a search bin, so the flags come from count and are cleared on
    // fft_first. This keeps the late fft_first out of the adder and compares.
    assign count_index        = count_bin[9:3];
    assign count_offset       = count_bin[2:0];
    assign count_search_index = count_offset[2] ? count_index + 7'd1 : count_index;
    assign count_pilot        = count_offset == 3'd0 && is_pilot_index(count_index);
    assign count_boundary     = count[9:0] == 10'd128  ? BOUNDARY_PILOTS
                              : count[9:0] == 10'd384  ? BOUNDARY_PLUS_2
                              : count[9:0] == 10'd512  ? BOUNDARY_MINUS_2
                              : count[9:0] == 10'd640  ? BOUNDARY_PLUS_1
                              : count[9:0] == 10'd1022 ? BOUNDARY_MINUS_1
                              : BOUNDARY_NONE;

    assign search_index  = fft_first ? 7'd0 : count_search_index;
    assign is_pilot      = !fft_first && count_pilot;
    assign is_data       = !fft_first && count_offset != 3'd0
                           && (count_bin <= 10'd400 || count_bin >= 10'd624);
    assign is_search_bin = !fft_first
                           && (count_offset == 3'd1 || count_offset == 3'd2
                               || count_offset == 3'd6 || count_offset == 3'd7)
                           && is_pilot_index(count_search_index);
    assign is_good_pair  = is_pilot && count_index[0]
                           && is_pilot_index(count_index - 7'd1);

    // ------------------------------------------------------------------------
    // Pilot level and record shift
    // ------------------------------------------------------------------------
    // The last pilot is at position 127, so the level is complete when the
    // start slot enters, and the shift holds until the next symbol's start
    // slot, long after this symbol's records have left.
    logic [16:0] pilot_level;
    logic [3:0]  record_shift;

    always_ff @(posedge clk) begin
        if (starting)
            pilot_level <= '0;
        else if (take && is_pilot)
            pilot_level <= pilot_level | folded(fft_re) | folded(fft_im);
        if (use_replay && replay_position == 7'd0)
            record_shift <= shift_of(pilot_level);
    end

    logic signed [17:0] live1_re, live1_im;
    logic signed [17:0] y1_re, y1_im;
    logic signed [17:0] h1_re, h1_im;
    logic [6:0]         index1;
    logic [6:0]         search_index1;
    logic               page1;

    tag_t entry;

    always_comb begin
        entry = '0;
        if (use_replay) begin
            // the start record takes the slot of the DC entry, ahead of the
            // pilots, so that the combiner never waits 96 cycles on a member
            entry.valid      = is_pilot_index(replay_index) || replay_position == 7'd0;
            entry.start_slot = replay_position == 7'd0;
            entry.records    = 1'b1;
            entry.pilot    = is_pilot_index(replay_index);
            entry.replay   = 1'b1;
            entry.own      = is_own_pilot(replay_index);
            // the pilot check sum of positions 64 to 127 is read out here
            entry.boundary = replay_position == 7'd0 ? BOUNDARY_PILOTS : BOUNDARY_NONE;
            entry.bin      = {replay_index, 3'd0};
        end else if (use_buffer) begin
            entry.valid    = 1'b1;
            entry.last     = queue_position == 10'd1023;
            entry.records  = 1'b1;
            entry.data     = 1'b1;
            entry.offset   = queue_bin[2:0];
            entry.bin      = queue_bin;
        end else if (!queue_wait) begin
            entry.valid         = take;
            entry.token         = token || force_token;
            entry.aborted       = item_aborted;
            entry.first         = starting;
            entry.last          = take && position == 10'd1023;
            entry.records       = item_sent && !item_aborted;
            entry.pilot         = is_pilot;
            entry.data          = is_data;
            entry.search_pilot  = is_pilot && item_search;
            entry.search_bin    = is_search_bin && item_search;
            entry.good_pair     = is_good_pair && !item_search;
            entry.boundary      = take && !fft_first ? count_boundary
                                                     : BOUNDARY_NONE;
            entry.search_symbol = item_search;
            entry.offset        = offset;
            entry.bin           = bin;
        end
    end

    always_ff @(posedge clk) begin
        live1_re      <= fft_re;
        live1_im      <= fft_im;
        buffered1     <= use_replay || use_buffer;
        h1_re         <= !fft_first && PILOT_NEGATIVE[count_index] ? negate(fft_re)
                                                                   : fft_re;
        h1_im         <= !fft_first && PILOT_NEGATIVE[count_index] ? negate(fft_im)
                                                                   : fft_im;
        index1        <= use_replay ? replay_index
                       : use_buffer ? queue_bin[9:3] : index;
        search_index1 <= search_index;
        page1         <= starting ? !page : page;
    end

    assign y1_re = buffered1 ? queue_data[35:18] : live1_re;
    assign y1_im = buffered1 ? queue_data[17:0]  : live1_im;

    // ------------------------------------------------------------------------
    // Pilot table banks
    // ------------------------------------------------------------------------
    // Bank b holds pilot index i with i mod 4 = b, so the four taps of a data
    // carrier come from four banks in one cycle. Addresses 0 to 63 are the
    // two pages of pilots, 64 to 127 a copy of each pilot in bank i + 2, and
    // 128 to 255 the stored search bins. A replayed pilot reads i - 2 from
    // the copy, because i - 2 and i + 2 share a bank.

    logic [3:0]       write_enable;
    logic [3:0][7:0]  write_address;
    logic [3:0][35:0] write_data;
    logic [3:0][7:0]  read_address;
    logic [3:0][35:0] read_data;

    logic signed [17:0] y2_re, y2_im;
    logic signed [17:0] h2_re, h2_im;
    logic [6:0]         index2;
    logic [6:0]         search_index2;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [6:0] tap;
            logic [1:0] lane;
            lane = 2'(b) - index1[1:0] + 2'd1;
            tap  = index1 - 7'd1 + {5'd0, lane};
            read_address[b] = {2'b00, page1, 5'(tap >> 2)};
            if (tag[1].replay) begin
                case (2'(b) - index1[1:0])
                    2'd0:    tap = tag[1].own ? index1 : index1 - 7'd2;
                    2'd1:    tap = index1 + 7'd1;
                    2'd2:    tap = index1 + 7'd2;
                    default: tap = index1 - 7'd1;
                endcase
                read_address[b] = {1'b0, 2'(b) == index1[1:0] && !tag[1].own,
                                   page1, 5'(tap >> 2)};
            end
            if (tag[1].search_pilot && index1[1:0] == 2'(b))
                read_address[b] = {2'b00, !page1, index1[6:2]};
            if (tag[1].good_pair && 2'(index1 - 7'd1) == 2'(b))
                read_address[b] = {2'b00, page1, 5'((index1 - 7'd1) >> 2)};
            if (tag[1].search_bin && search_index1[1:0] == 2'(b))
                read_address[b] = {1'b1, search_index1[6:2],
                                   tag[1].offset[2], tag[1].offset[0]};

            // Pilot writes sit at positions below 128 and search bins above,
            // and a symbol's last search bin is at 1021, so the two writes
            // never meet in one bank and cycle.
            write_enable[b]  = 1'b0;
            write_address[b] = {2'b00, page1, index1[6:2]};
            write_data[b]    = {h1_re, h1_im};
            if (tag[1].valid && tag[1].pilot && !tag[1].replay
                && index1[1:0] == 2'(b)) begin
                write_enable[b] = 1'b1;
            end else if (tag[1].valid && tag[1].pilot && !tag[1].replay
                         && 2'(index1 + 7'd2) == 2'(b)) begin
                write_enable[b]  = 1'b1;
                write_address[b] = {2'b01, page1, index1[6:2]};
            end else if (tag[2].valid && tag[2].search_bin
                         && search_index2[1:0] == 2'(b)) begin
                write_enable[b]  = 1'b1;
                write_address[b] = {1'b1, search_index2[6:2],
                                    tag[2].offset[2], tag[2].offset[0]};
                write_data[b]    = {y2_re, y2_im};
            end
        end
    end

    for (genvar b = 0; b < 4; b++) begin : banks
        estimator_ram bank (
            .clk           (clk),
            .write_enable  (write_enable[b]),
            .write_address (write_address[b]),
            .write_data    (write_data[b]),
            .read_address  (read_address[b]),
            .read_data     (read_data[b])
        );
    end

    // ------------------------------------------------------------------------
    // Virtual pilot at DC
    // ------------------------------------------------------------------------
    // dc_sum collects T = 4 (p(8) + p(-8)) - p(16) - p(-16), and the next two
    // registers form 85 T >> 9. The last term, p(-8), is at position 127, and
    // the first data carrier that needs the result reaches the tap routing
    // three cycles later.

    logic signed [20:0] dc_sum_re, dc_sum_im;
    logic signed [23:0] dc_five_re, dc_five_im;
    logic signed [27:0] dc_scaled_re, dc_scaled_im;
    logic signed [17:0] dc_re, dc_im;
    logic               dc_inner, dc_outer;

    assign dc_inner = index1 == 7'd1 || index1 == 7'd127;
    assign dc_outer = index1 == 7'd2 || index1 == 7'd126;

    function automatic logic signed [20:0] dc_step(input logic signed [20:0] sum,
                                                   input logic signed [17:0] h,
                                                   input logic inner, outer);
        logic signed [20:0] term;
        term = inner ? 21'(h) <<< 2 : outer ? 21'(h) : 21'sd0;
        return sum + (outer ? ~term : term) + 21'(outer);
    endfunction

    always_ff @(posedge clk) begin
        if (tag[1].first) begin
            dc_sum_re <= 21'sd0;
            dc_sum_im <= 21'sd0;
        end else if (tag[1].valid && tag[1].pilot && !tag[1].replay) begin
            dc_sum_re <= dc_step(dc_sum_re, h1_re, dc_inner, dc_outer);
            dc_sum_im <= dc_step(dc_sum_im, h1_im, dc_inner, dc_outer);
        end
        dc_five_re <= (24'(dc_sum_re) <<< 2) + 24'(dc_sum_re);
        dc_five_im <= (24'(dc_sum_im) <<< 2) + 24'(dc_sum_im);
        dc_re      <= clip(40'(dc_scaled_re >>> 9));
        dc_im      <= clip(40'(dc_scaled_im >>> 9));
    end

    assign dc_scaled_re = (28'(dc_five_re) <<< 4) + 28'(dc_five_re);
    assign dc_scaled_im = (28'(dc_five_im) <<< 4) + 28'(dc_five_im);

    // ------------------------------------------------------------------------
    // Stages 2 to 4: table read and tap routing
    // ------------------------------------------------------------------------

    logic [3:0][35:0]   read3;
    logic signed [17:0] y3_re, y3_im;
    logic signed [17:0] h3_re, h3_im;
    logic [6:0]         index3;

    always_ff @(posedge clk) begin
        y2_re         <= y1_re;
        y2_im         <= y1_im;
        h2_re         <= h1_re;
        h2_im         <= h1_im;
        index2        <= index1;
        search_index2 <= search_index1;

        read3         <= read_data;
        y3_re         <= y2_re;
        y3_im         <= y2_im;
        h3_re         <= h2_re;
        h3_im         <= h2_im;
        index3        <= index2;
    end

    logic [3:0][35:0] rotated;
    logic [3:0][35:0] taps;
    logic [3:0][35:0] replayed;
    logic [35:0]      other;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            logic [6:0] tap;
            logic [6:0] around;
            tap = index3 - 7'd1 + 7'(m);
            rotated[m] = read3[tap[1:0]];
            taps[m]    = tap == 7'd0 ? {dc_re, dc_im} : rotated[m];

            // replayed pilot, taps i - 2, i - 1, i + 1 and i + 2
            around      = index3 + (m < 2 ? 7'(m) - 7'd2 : 7'(m) - 7'd1);
            replayed[m] = around == 7'd0 ? {dc_re, dc_im}
                        : read3[m == 0 ? index3[1:0] : around[1:0]];
        end

        // hold at the band edges
        if (index3 == 7'd49)
            taps[3] = taps[2];
        if (index3 == 7'd78)
            taps[0] = taps[1];
        if (tag[3].pilot)
            taps[1] = {h3_re, h3_im};
        if (tag[3].replay)
            taps = replayed;

        // partner pilot i - 1, last symbol's pilot i, the stored search bin
        // of pilot i or i + 1, or a replayed pilot's own value
        other = rotated[0];
        if (tag[3].search_pilot)
            other = rotated[1];
        if (tag[3].search_bin)
            other = tag[3].offset[2] ? rotated[2] : rotated[1];
        if (tag[3].replay)
            other = read3[index3[1:0]];
    end

    logic signed [17:0] minus4_re, minus4_im, here4_re, here4_im;
    logic signed [17:0] plus4_re, plus4_im, beyond4_re, beyond4_im;
    logic [35:0]        other4;
    logic signed [17:0] y4_re, y4_im;

    always_ff @(posedge clk) begin
        {minus4_re, minus4_im}   <= taps[0];
        {here4_re, here4_im}     <= taps[1];
        {plus4_re, plus4_im}     <= taps[2];
        {beyond4_re, beyond4_im} <= taps[3];
        other4                   <= other;
        y4_re                    <= y3_re;
        y4_im                    <= y3_im;
    end

    // ------------------------------------------------------------------------
    // Stages 5 to 8: four-tap interpolation
    // ------------------------------------------------------------------------
    // H = p0 + (32 j (p1 - p0) - j (8 - j) (p-1 - p0 - p1 + p2) + 128) >> 8,
    // with the rounding constant placed below p0 so that no adder carries it.

    // j D and j (8 - j) S each come from one adder whose operands are
    // picked by j, with subtraction as inverted operand and carry in
    function automatic logic signed [21:0] times_offset(input logic signed [18:0] step,
                                                        input logic [2:0] j);
        logic signed [21:0] wide, first, second;
        logic               subtract;
        wide     = 22'(step);
        subtract = j == 3'd7;
        case (j)
            3'd1:          first = wide;
            3'd2, 3'd3:    first = wide <<< 1;
            3'd4, 3'd5,
            3'd6:          first = wide <<< 2;
            3'd7:          first = wide <<< 3;
            default:       first = 22'sd0;
        endcase
        case (j)
            3'd3, 3'd5,
            3'd7:          second = wide;
            3'd6:          second = wide <<< 1;
            default:       second = 22'sd0;
        endcase
        return first + (subtract ? ~second : second) + 22'(subtract);
    endfunction

    // j (8 - j) is 7, 12, 15 or 16
    function automatic logic signed [24:0] times_curve(input logic signed [19:0] curve,
                                                       input logic [2:0] j);
        logic signed [24:0] wide, first, second;
        logic               subtract;
        wide     = 25'(curve);
        subtract = j == 3'd1 || j == 3'd7 || j == 3'd3 || j == 3'd5;
        case (j)
            3'd1, 3'd7,
            3'd2, 3'd6:    first = wide <<< 3;
            3'd3, 3'd4,
            3'd5:          first = wide <<< 4;
            default:       first = 25'sd0;
        endcase
        case (j)
            3'd1, 3'd7,
            3'd3, 3'd5:    second = wide;
            3'd2, 3'd6:    second = wide <<< 2;
            default:       second = 25'sd0;
        endcase
        return first + (subtract ? ~second : second) + 25'(subtract);
    endfunction

    logic signed [18:0] step5_re, step5_im;
    logic signed [18:0] outer5_re, outer5_im, inner5_re, inner5_im;
    logic signed [17:0] here5_re, here5_im;
    logic signed [21:0] scaled6_re, scaled6_im;
    logic signed [19:0] curve6_re, curve6_im;
    logic signed [17:0] here6_re, here6_im;
    logic signed [24:0] bend7_re, bend7_im;
    logic signed [27:0] base7_re, base7_im;
    logic signed [21:0] cubic6_re, cubic6_im;
    logic signed [24:0] cubic7_re, cubic7_im;
    logic signed [29:0] cubic_re, cubic_im;
    logic signed [17:0] h8_re, h8_im;
    logic [35:0]        other5, other6, other7, other8;
    logic signed [17:0] y5_re, y5_im, y6_re, y6_im, y7_re, y7_im, y8_re, y8_im;

    always_ff @(posedge clk) begin
        step5_re   <= 19'(plus4_re) - 19'(here4_re);
        step5_im   <= 19'(plus4_im) - 19'(here4_im);
        outer5_re  <= 19'(minus4_re) + 19'(beyond4_re);
        outer5_im  <= 19'(minus4_im) + 19'(beyond4_im);
        inner5_re  <= 19'(here4_re) + 19'(plus4_re);
        inner5_im  <= 19'(here4_im) + 19'(plus4_im);
        here5_re   <= here4_re;
        here5_im   <= here4_im;

        scaled6_re <= times_offset(step5_re, tag[5].offset);
        scaled6_im <= times_offset(step5_im, tag[5].offset);
        curve6_re  <= 20'(outer5_re) - 20'(inner5_re);
        curve6_im  <= 20'(outer5_im) - 20'(inner5_im);
        cubic6_re  <= (22'(inner5_re) <<< 2) - 22'(outer5_re);
        cubic6_im  <= (22'(inner5_im) <<< 2) - 22'(outer5_im);
        here6_re   <= here5_re;
        here6_im   <= here5_im;

        cubic7_re  <= (25'(cubic6_re) <<< 2) + 25'(cubic6_re);
        cubic7_im  <= (25'(cubic6_im) <<< 2) + 25'(cubic6_im);
        bend7_re   <= times_curve(curve6_re, tag[6].offset);
        bend7_im   <= times_curve(curve6_im, tag[6].offset);
        base7_re   <= {{2{here6_re[17]}}, here6_re, 8'h80} + (28'(scaled6_re) <<< 5);
        base7_im   <= {{2{here6_im[17]}}, here6_im, 8'h80} + (28'(scaled6_im) <<< 5);

        if (tag[7].own) begin
            {h8_re, h8_im} <= other7;
        end else if (tag[7].replay) begin
            h8_re <= clip(40'(cubic_re >>> 9));
            h8_im <= clip(40'(cubic_im >>> 9));
        end else begin
            h8_re <= clip(40'(base7_re - 28'(bend7_re)) >>> 8);
            h8_im <= clip(40'(base7_im - 28'(bend7_im)) >>> 8);
        end

        {other5, other6, other7, other8} <= {other4, other5, other6, other7};
        {y5_re, y5_im, y6_re, y6_im} <= {y4_re, y4_im, y5_re, y5_im};
        {y7_re, y7_im, y8_re, y8_im} <= {y6_re, y6_im, y7_re, y7_im};
    end

    // replayed pilot, (4 (p-1 + p1) - p-2 - p2) 85 >> 9 as for the DC entry
    assign cubic_re = (30'(cubic7_re) <<< 4) + 30'(cubic7_re);
    assign cubic_im = (30'(cubic7_im) <<< 4) + 30'(cubic7_im);

    // ------------------------------------------------------------------------
    // Stages 9 and 10: gain rescale, H' = H G 2^-13
    // ------------------------------------------------------------------------

    logic signed [17:0] gain_scale;
    logic signed [35:0] rescaled9_re, rescaled9_im;
    logic signed [17:0] h9_re, h9_im, h10_re, h10_im;
    logic [35:0]        other9;
    logic signed [17:0] y9_re, y9_im;

    // Loaded as a symbol's first output reaches stage 8, and scaled by the
    // low bits of the record shift as its start slot does. The pilot check
    // pairs come before the start slot, so they keep G alone.
    always_ff @(posedge clk) begin
        if (tag[7].first)
            gain_scale <= {1'b0, gain_factor(descriptor_gain)};
        else if (tag[7].valid && tag[7].start_slot)
            gain_scale <= gain_scale <<< record_shift[1:0];
    end

    always_ff @(posedge clk) begin
        rescaled9_re <= h8_re * gain_scale;
        rescaled9_im <= h8_im * gain_scale;
        h9_re        <= h8_re;
        h9_im        <= h8_im;
        other9       <= other8;
        y9_re        <= y8_re;
        y9_im        <= y8_im;
    end

    logic signed [17:0] prime_re, prime_im;
    logic signed [17:0] left10_re, left10_im, right10_re, right10_im;
    logic signed [17:0] prime10_re, prime10_im;

    assign prime_re = clip(40'(halve(26'(rescaled9_re >>> 12))));
    assign prime_im = clip(40'(halve(26'(rescaled9_im >>> 12))));

    // Carriers next to the ADC's DC
    // nco_bin holds bits 16 to 10 of the NCO word, so the DC of the ADC lies
    // at carrier -m - f for its integer part m and its fraction f, known to a
    // sixteenth. Within a sixteenth of a bin only the carrier on that bin is
    // erased, otherwise the two on either side of the DC. Bin 0 in the range
    // never meets a data carrier.
    logic signed [2:0] dc_integer;
    logic [3:0]        dc_fraction;
    logic signed [3:0] dc_low, dc_high;
    logic              near_dc10;

    assign dc_integer  = signed'(descriptor_nco[6:4]);
    assign dc_fraction = descriptor_nco[3:0];

    always_ff @(posedge clk) begin
        if (tag[8].first) begin
            if (dc_fraction == 4'd0) begin
                dc_low  <= -4'(dc_integer);
                dc_high <= -4'(dc_integer);
            end else if (dc_fraction == 4'd15) begin
                dc_low  <= ~4'(dc_integer);
                dc_high <= ~4'(dc_integer);
            end else begin
                dc_low  <= ~4'(dc_integer) - 4'sd1;
                dc_high <= 4'sd1 - 4'(dc_integer);
            end
        end
    end

    // Range compare by halves
    // The half compares and the bin window are kept as nets of their own.
    // Merged, synthesis mapped the compare in five LUT levels, one more than
    // the single-carrier compares took.
    (* keep *) logic upper_above_low, upper_at_low, lower_above_low;
    (* keep *) logic upper_below_high, upper_at_high, lower_below_high;
    (* keep *) logic dc_window, dc_above_low, dc_below_high;

    assign upper_above_low  = signed'(tag[9].bin[3:2]) > signed'(dc_low[3:2]);
    assign upper_at_low     = tag[9].bin[3:2] == dc_low[3:2];
    assign lower_above_low  = tag[9].bin[1:0] >= dc_low[1:0];
    assign upper_below_high = signed'(tag[9].bin[3:2]) < signed'(dc_high[3:2]);
    assign upper_at_high    = tag[9].bin[3:2] == dc_high[3:2];
    assign lower_below_high = tag[9].bin[1:0] <= dc_high[1:0];

    assign dc_window     = tag[9].data && tag[9].records
                        && (&tag[9].bin[9:3] || !(|tag[9].bin[9:3]));
    assign dc_above_low  = upper_above_low || (upper_at_low && lower_above_low);
    assign dc_below_high = upper_below_high || (upper_at_high && lower_below_high);

    always_ff @(posedge clk)
        near_dc10 <= dc_window && dc_above_low && dc_below_high;

    // A data carrier with an FFT part outside -2^15 to 2^15 - 1 holds an
    // interferer, and its record carries Z = W = 0.
    logic erase10, erase11, erase12;

    always_ff @(posedge clk) begin
        erase10 <= tag[9].data && tag[9].records
                && (!(&y9_re[17:15] || !(|y9_re[17:15])) || !(&y9_im[17:15] || !(|y9_im[17:15])));
        erase11 <= erase10 || near_dc10;
        erase12 <= erase11;
    end

    // Z multiplies conj(left) by right: conj(H') Y for data, conj(H_a) H'_b
    // for the pilot check, conj(previous) current for the search
    always_ff @(posedge clk) begin
        prime10_re <= prime_re;
        prime10_im <= prime_im;
        h10_re     <= h9_re;
        h10_im     <= h9_im;
        if (tag[9].good_pair || tag[9].search_pilot || tag[9].search_bin)
            {left10_re, left10_im} <= other9;
        else
            {left10_re, left10_im} <= {prime_re, prime_im};
        if (tag[9].good_pair)
            {right10_re, right10_im} <= {prime_re, prime_im};
        else if (tag[9].search_pilot)
            {right10_re, right10_im} <= {h9_re, h9_im};
        else
            {right10_re, right10_im} <= {y9_re, y9_im};
    end

    // ------------------------------------------------------------------------
    // Stages 11 to 13: products, sums, rounding
    // ------------------------------------------------------------------------

    logic signed [35:0] real_real, imag_imag, real_imag, imag_real;
    logic signed [35:0] weight_real, weight_imag;
    logic signed [36:0] z_sum_re, z_sum_im, w_sum;
    logic signed [17:0] z13_re, z13_im;
    logic [17:0]        w13;
    logic [1:0]         coarse12;
    logic signed [17:0] z_field_re, z_field_im;
    logic [17:0]        w_field;

    always_ff @(posedge clk) begin
        real_real   <= left10_re * right10_re;
        imag_imag   <= left10_im * right10_im;
        real_imag   <= left10_re * right10_im;
        imag_real   <= left10_im * right10_re;
        weight_real <= prime10_re * h10_re;
        weight_imag <= prime10_im * h10_im;

        z_sum_re    <= 37'(real_real) + 37'(imag_imag);
        z_sum_im    <= 37'(real_imag) - 37'(imag_real);
        w_sum       <= 37'(weight_real) + 37'(weight_imag);

        z13_re      <= erase12 ? 18'sd0 : z_field_re;
        z13_im      <= erase12 ? 18'sd0 : z_field_im;
        w13         <= erase12 ? 18'd0 : w_field;
    end

    // The high bits of the record shift apply to carrier records alone. The
    // select is registered from the stage 11 tag, because decoding it from
    // the stage 12 tag ahead of the windows set the estimator's worst path.
    always_ff @(posedge clk)
        coarse12 <= tag[11].records && (tag[11].replay || tag[11].data)
                  ? record_shift[3:2] : 2'd0;

    // Each field rounds a window of its sum, taken 13 - 4 coarse bits down,
    // and saturates when the bits above the window are not a sign extension
    // or the rounded window leaves the field. The checks of the bits above
    // are nested from the top, so the four windows share them.
    function automatic logic same(input logic [6:0] bits);
        return &bits || !(|bits);
    endfunction

    logic [1:0][3:0]         z_fits;
    logic [1:0][18:0]        z_part;
    logic signed [1:0][19:0] z_half;
    logic [3:0]              w_fits;
    logic [19:0]             w_part;
    logic [19:0]             w_half;
    logic signed [36:0]      z_sum [2];

    assign z_sum[0] = z_sum_re;
    assign z_sum[1] = z_sum_im;

    // Written out for each part, because Icarus refuses a loop index in a
    // part-select of an array word
    always_comb begin
        z_fits[0][0] = same(z_sum[0][36:30]);
        z_fits[0][1] = z_fits[0][0] && same({{2{z_sum[0][30]}}, z_sum[0][30:26]});
        z_fits[0][2] = z_fits[0][1] && same({{2{z_sum[0][26]}}, z_sum[0][26:22]});
        z_fits[0][3] = z_fits[0][2] && same({{2{z_sum[0][22]}}, z_sum[0][22:18]});
        case (coarse12)
            2'd0:    z_part[0] = z_sum[0][30:12];
            2'd1:    z_part[0] = z_sum[0][26:8];
            2'd2:    z_part[0] = z_sum[0][22:4];
            default: z_part[0] = z_sum[0][18:0];
        endcase
        z_half[0] = (20'($signed(z_part[0])) + 20'sd1) >>> 1;

        z_fits[1][0] = same(z_sum[1][36:30]);
        z_fits[1][1] = z_fits[1][0] && same({{2{z_sum[1][30]}}, z_sum[1][30:26]});
        z_fits[1][2] = z_fits[1][1] && same({{2{z_sum[1][26]}}, z_sum[1][26:22]});
        z_fits[1][3] = z_fits[1][2] && same({{2{z_sum[1][22]}}, z_sum[1][22:18]});
        case (coarse12)
            2'd0:    z_part[1] = z_sum[1][30:12];
            2'd1:    z_part[1] = z_sum[1][26:8];
            2'd2:    z_part[1] = z_sum[1][22:4];
            default: z_part[1] = z_sum[1][18:0];
        endcase
        z_half[1] = (20'($signed(z_part[1])) + 20'sd1) >>> 1;

        w_fits[0] = !(|w_sum[36:31]);
        w_fits[1] = w_fits[0] && !(|w_sum[30:27]);
        w_fits[2] = w_fits[1] && !(|w_sum[26:23]);
        w_fits[3] = w_fits[2] && !(|w_sum[22:19]);
        case (coarse12)
            2'd0:    w_part = w_sum[31:12];
            2'd1:    w_part = w_sum[27:8];
            2'd2:    w_part = w_sum[23:4];
            default: w_part = w_sum[19:0];
        endcase
        w_half = 20'((21'(w_part) + 21'd1) >> 1);
    end

    assign z_field_re = !z_fits[0][coarse12] || z_half[0][18] != z_half[0][17]
                      ? (z_sum_re[36] ? -18'sd131072 : 18'sd131071) : z_half[0][17:0];
    assign z_field_im = !z_fits[1][coarse12] || z_half[1][18] != z_half[1][17]
                      ? (z_sum_im[36] ? -18'sd131072 : 18'sd131071) : z_half[1][17:0];
    assign w_field    = w_sum[36] ? 18'd0
                      : !w_fits[coarse12] || |w_half[19:18] ? 18'd262143 : w_half[17:0];

    always_ff @(posedge clk) begin
        if (rst)
            tag <= '0;
        else
            tag <= {tag[LAST_STAGE - 1:1], entry};
    end

    // ------------------------------------------------------------------------
    // Pilot check and search sums
    // ------------------------------------------------------------------------
    // A tracking symbol sums conj(H_a) H'_b over the pilot pairs, a search
    // symbol sums its correlation terms, so the two share one sum.

    // the offset field is spent by stage 6
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t               done_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               summed;
    logic signed [25:0] sum_re, sum_im;

    assign done_tag = tag[LAST_STAGE];
    assign summed   = done_tag.valid
                   && (done_tag.good_pair || done_tag.search_pilot || done_tag.search_bin);

    always_ff @(posedge clk) begin
        if (done_tag.first || done_tag.boundary != BOUNDARY_NONE) begin
            sum_re <= summed ? 26'(z13_re) : 26'sd0;
            sum_im <= summed ? 26'(z13_im) : 26'sd0;
        end else if (summed) begin
            sum_re <= sum_re + 26'(z13_re);
            sum_im <= sum_im + 26'(z13_im);
        end
    end

    // ------------------------------------------------------------------------
    // Pilot quality test
    // ------------------------------------------------------------------------
    // quality holds 2 Re(C) - P - 1, so its sign bit is the failure flag of
    // the start record. The last pair leaves stage 13 one cycle ahead of the
    // start slot, so the flag is complete when the start record is loaded.
    // The timing unit's copy is taken from its own register at the last
    // output, to keep it off the magnitude and search pipeline.
    logic signed [27:0] quality;

    always_ff @(posedge clk) begin
        if (done_tag.first)
            quality <= -28'sd1;
        else if (done_tag.valid && done_tag.good_pair)
            quality <= quality + (28'(z13_re) <<< 1) - 28'($signed({1'b0, w13}));

        if (rst)
            pilot_pass <= 1'b0;
        else if (done_tag.last)
            pilot_pass <= !quality[27];
    end

    // ------------------------------------------------------------------------
    // Magnitude, max + min / 2, and the search decision
    // ------------------------------------------------------------------------

    logic [25:0] absolute_re, absolute_im;
    logic [2:0]  absolute_boundary;
    logic [26:0] magnitude;
    logic [2:0]  magnitude_boundary;
    logic [26:0] best_magnitude;
    logic [2:0]  best_boundary;

    // the sum of the block just ended, before this output adds to it
    always_ff @(posedge clk) begin
        absolute_re      <= sum_re < 0 ? 26'(-sum_re) : 26'(sum_re);
        absolute_im      <= sum_im < 0 ? 26'(-sum_im) : 26'(sum_im);

        magnitude        <= absolute_re >= absolute_im
                            ? 27'(absolute_re) + 27'(absolute_im >> 1)
                            : 27'(absolute_im) + 27'(absolute_re >> 1);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            absolute_boundary  <= BOUNDARY_NONE;
            magnitude_boundary <= BOUNDARY_NONE;
            best_magnitude     <= '0;
            best_boundary      <= BOUNDARY_PILOTS;
        end else begin
            absolute_boundary  <= done_tag.boundary;
            magnitude_boundary <= absolute_boundary;

            if (magnitude_boundary == BOUNDARY_PILOTS) begin
                best_magnitude <= magnitude;
                best_boundary  <= BOUNDARY_PILOTS;
            end else if (magnitude_boundary != BOUNDARY_NONE
                         && magnitude_boundary != BOUNDARY_MINUS_1
                         && magnitude > best_magnitude) begin
                best_magnitude <= magnitude;
                best_boundary  <= magnitude_boundary;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timing unit outputs
    // ------------------------------------------------------------------------

    logic        last_delay;
    logic        last_search;
    logic        last_aborted;
    logic        search_ready;
    logic [26:0] late_magnitude;
    logic [26:0] final_magnitude;
    logic [2:0]  final_boundary;

    // The -1 offset is read out at position 1022, so its magnitude is either
    // still in its register or held in late_magnitude when the last output
    // arrives, and the final compare is made then.
    assign final_magnitude = magnitude_boundary == BOUNDARY_MINUS_1 ? magnitude
                                                                    : late_magnitude;
    assign final_boundary  = final_magnitude > best_magnitude ? BOUNDARY_MINUS_1
                                                              : best_boundary;

    always_ff @(posedge clk) begin
        if (magnitude_boundary == BOUNDARY_MINUS_1)
            late_magnitude <= magnitude;
        if (done_tag.last) begin
            last_search  <= done_tag.search_symbol;
            last_aborted <= done_tag.aborted;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            last_delay   <= 1'b0;
            search_ready <= 1'b0;
            sym_done     <= 1'b0;
            shift_valid  <= 1'b0;
            shift        <= 3'sd0;
        end else begin
            last_delay <= done_tag.last;
            sym_done   <= last_delay;

            // a symbol cut short by a new first output never searches
            if (done_tag.token && done_tag.first)
                search_ready <= 1'b0;

            if (last_delay) begin
                shift_valid  <= last_search && search_ready && !last_aborted;
                search_ready <= last_search && !last_aborted;
                case (final_boundary)
                    BOUNDARY_PLUS_2:  shift <= 3'sd2;
                    BOUNDARY_MINUS_2: shift <= -3'sd2;
                    BOUNDARY_PLUS_1:  shift <= 3'sd1;
                    BOUNDARY_MINUS_1: shift <= -3'sd1;
                    default:          shift <= 3'sd0;
                endcase
            end else begin
                shift_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Record output
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       started;
        logic       cut;
        logic       abort_pending;
        logic       end_pending;
        logic       drop;
        logic       load;
        logic [1:0] kind;
    } record_state_t;

    logic          started, cut, abort_pending, end_pending;
    logic          load;
    logic [1:0]    load_kind;
    logic          lost;
    record_state_t record_step;
    record_state_t record_taken;

    // Kept, so that ABC cannot fold rec_full back into the deep logic
    (* keep *) record_state_t record_next [2];

    logic [1:0]  record_kind;
    logic [69:0] record_fields;

    assign lost = rec_valid && rec_full;

    // Next state for a kept and a lost record
    // rec_full comes from the combiner's FIFO across the device, so both
    // outcomes are formed without it and rec_full only picks one. It then
    // reaches the control registers through one LUT level.
    always_comb begin
        for (int refused = 0; refused < 2; refused++) begin
            record_step.started       = started;
            record_step.cut           = cut;
            record_step.abort_pending = abort_pending;
            record_step.end_pending   = 1'b0;
            record_step.drop          = 1'b0;
            record_step.load          = 1'b0;
            record_step.kind          = KIND_CARRIER;

            // a record presented while rec_full is high is lost
            if (refused == 1) begin
                case (record_kind)
                    KIND_START: begin
                        record_step.started = 1'b0;
                        record_step.cut     = 1'b1;
                        record_step.drop    = 1'b1;
                    end
                    KIND_CARRIER: begin
                        record_step.started       = 1'b0;
                        record_step.cut           = 1'b1;
                        record_step.abort_pending = 1'b1;
                        record_step.drop          = 1'b1;
                    end
                    KIND_END: begin
                        record_step.abort_pending = 1'b1;
                        record_step.drop          = 1'b1;
                    end
                    default:
                        record_step.abort_pending = 1'b1;
                endcase
            end

            // abort of the symbol in progress
            if (done_tag.token && record_step.started && !record_step.cut) begin
                record_step.started = 1'b0;
                record_step.cut     = 1'b1;
                record_step.load    = 1'b1;
                record_step.kind    = KIND_ABORT;
            end

            if (done_tag.valid && done_tag.start_slot) begin
                record_step.started = 1'b0;
                record_step.cut     = 1'b0;
            end

            if (end_pending && refused == 0) begin
                record_step.load = 1'b1;
                record_step.kind = KIND_END;
            end else if (record_step.abort_pending && !record_step.load) begin
                record_step.load          = 1'b1;
                record_step.kind          = KIND_ABORT;
                record_step.abort_pending = 1'b0;
                if (done_tag.valid && done_tag.start_slot && done_tag.records) begin
                    record_step.cut  = 1'b1;
                    record_step.drop = 1'b1;
                end
            end else if (done_tag.valid && done_tag.records && !record_step.cut && !record_step.load) begin
                if (done_tag.start_slot) begin
                    record_step.load    = 1'b1;
                    record_step.started = 1'b1;
                    record_step.kind    = KIND_START;
                end else if (done_tag.replay ? done_tag.pilot : done_tag.data) begin
                    record_step.load = 1'b1;
                    record_step.kind = KIND_CARRIER;
                    if (done_tag.last) begin
                        record_step.started     = 1'b0;
                        record_step.end_pending = 1'b1;
                    end
                end
            end

            record_next[refused] = record_step;
        end
    end

    assign record_taken = lost ? record_next[1] : record_next[0];
    assign load         = record_taken.load;
    assign load_kind    = record_taken.kind;

    // Record fields
    // The fields are picked from the stage 13 tag alone and the kind clears
    // them at the output, so rec_full reaches only the kind and the control
    // state. A start record always comes from a start slot and a carrier
    // record never does. End and abort records are all zero below the kind.
    logic [69:0] start_fields;
    logic [69:0] carrier_fields;

    assign start_fields   = {descriptor_time, descriptor_gain, descriptor_sequence,
                             quality[27] || guard_fail, guard_fail, record_shift, 26'd0};
    assign carrier_fields = {done_tag.pilot, done_tag.bin, z13_re, z13_im, w13, 5'd0};

    always_ff @(posedge clk)
        record_fields <= done_tag.start_slot ? start_fields : carrier_fields;

    assign rec_data = {record_kind, record_kind[1] ? 70'd0 : record_fields};

    always_ff @(posedge clk) begin
        if (rst) begin
            started       <= 1'b0;
            cut           <= 1'b0;
            abort_pending <= 1'b0;
            end_pending   <= 1'b0;
            rec_valid     <= 1'b0;
            record_kind   <= KIND_CARRIER;
            drop_event    <= 1'b0;
        end else begin
            started       <= record_taken.started;
            cut           <= record_taken.cut;
            abort_pending <= record_taken.abort_pending;
            end_pending   <= record_taken.end_pending;
            rec_valid     <= load;
            record_kind   <= load_kind;
            drop_event    <= record_taken.drop;
        end
    end

    // ------------------------------------------------------------------------
    // Pilot SNR
    // ------------------------------------------------------------------------
    // sum(W) and sum(mag(c Z - W)) over the pilot records, then
    // 80 log10 of their ratio plus 2 dB, in 0.25 dB. Each sum is normalised
    // one bit a cycle, which takes at most 27 cycles once the last pilot
    // record has gone out.

    function automatic logic [5:0] log_fraction(input logic [4:0] fraction);
        case (fraction)
            5'd0 : log_fraction = 6'd0;  5'd1 : log_fraction = 6'd3;
            5'd2 : log_fraction = 6'd6;  5'd3 : log_fraction = 6'd8;
            5'd4 : log_fraction = 6'd11; 5'd5 : log_fraction = 6'd13;
            5'd6 : log_fraction = 6'd16; 5'd7 : log_fraction = 6'd18;
            5'd8 : log_fraction = 6'd21; 5'd9 : log_fraction = 6'd23;
            5'd10: log_fraction = 6'd25; 5'd11: log_fraction = 6'd27;
            5'd12: log_fraction = 6'd29; 5'd13: log_fraction = 6'd31;
            5'd14: log_fraction = 6'd34; 5'd15: log_fraction = 6'd35;
            5'd16: log_fraction = 6'd37; 5'd17: log_fraction = 6'd39;
            5'd18: log_fraction = 6'd41; 5'd19: log_fraction = 6'd43;
            5'd20: log_fraction = 6'd45; 5'd21: log_fraction = 6'd47;
            5'd22: log_fraction = 6'd48; 5'd23: log_fraction = 6'd50;
            5'd24: log_fraction = 6'd52; 5'd25: log_fraction = 6'd53;
            5'd26: log_fraction = 6'd55; 5'd27: log_fraction = 6'd56;
            5'd28: log_fraction = 6'd58; 5'd29: log_fraction = 6'd60;
            5'd30: log_fraction = 6'd61; default: log_fraction = 6'd63;
        endcase
    endfunction

    logic               error_valid, error_start, error_last;
    logic signed [19:0] error_re;
    logic signed [17:0] error_im;
    logic [17:0]        error_w;
    logic               folded_valid, folded_start, folded_last;
    logic [19:0]        folded_re, folded_im;
    logic [17:0]        folded_w;
    logic               order_valid, order_start, order_last;
    logic [19:0]        error_high, error_low;
    logic [17:0]        order_w;
    logic               term_valid, term_start, term_last;
    logic [20:0]        error_term;
    logic [17:0]        term_w;
    logic [27:0]        error_total;
    logic [27:0]        weight_total;
    logic               snr_run;
    logic [27:0]        weight_norm, error_norm;
    logic [4:0]         weight_lead, error_lead;
    logic               snr_scale;
    logic signed [11:0] log_difference;
    logic signed [21:0] snr_product;

    // error c Z - W of each pilot record as it is loaded, then its
    // magnitude max + min / 2
    always_ff @(posedge clk) begin
        if (rst) begin
            error_valid  <= 1'b0;
            folded_valid <= 1'b0;
            order_valid  <= 1'b0;
            term_valid   <= 1'b0;
        end else begin
            error_valid  <= load && load_kind == KIND_CARRIER && done_tag.replay;
            folded_valid <= error_valid;
            order_valid  <= folded_valid;
            term_valid   <= order_valid;
        end
        error_start <= load && load_kind == KIND_START;
        error_last  <= done_tag.bin[9:3] == 7'd127;
        error_re    <= (PILOT_NEGATIVE[done_tag.bin[9:3]] ? -20'(z13_re) : 20'(z13_re))
                     - 20'($signed({1'b0, w13}));
        error_im    <= z13_im;
        error_w     <= w13;

        folded_start <= error_start;
        folded_last  <= error_last;
        folded_w     <= error_w;
        folded_re    <= error_re < 0 ? 20'(-error_re) : 20'(error_re);
        folded_im    <= error_im < 0 ? 20'(-20'(error_im)) : 20'(error_im);

        order_start <= folded_start;
        order_last  <= folded_last;
        order_w     <= folded_w;
        error_high  <= folded_re >= folded_im ? folded_re : folded_im;
        error_low   <= folded_re >= folded_im ? folded_im : folded_re;

        term_start <= order_start;
        term_last  <= order_last;
        term_w     <= order_w;
        error_term <= 21'(error_high) + 21'(error_low >> 1);
    end

    // sums, cleared by the start record
    always_ff @(posedge clk) begin
        if (term_start) begin
            error_total  <= '0;
            weight_total <= '0;
        end else if (term_valid) begin
            error_total  <= error_total + 28'(error_term);
            weight_total <= weight_total + 28'(term_w);
        end
    end

    // both sums normalised, then 385 (log W - log E) + 8704
    always_ff @(posedge clk) begin
        if (rst) begin
            snr_run   <= 1'b0;
            snr_scale <= 1'b0;
            pilot_snr <= '0;
        end else begin
            snr_scale <= 1'b0;
            if (term_valid && term_last) begin
                snr_run     <= 1'b1;
                weight_norm <= weight_total + 28'(term_w);
                error_norm  <= error_total + 28'(error_term);
                weight_lead <= 5'd27;
                error_lead  <= 5'd27;
            end else if (snr_run) begin
                if (!weight_norm[27] && weight_lead != 5'd0) begin
                    weight_norm <= weight_norm << 1;
                    weight_lead <= weight_lead - 5'd1;
                end
                if (!error_norm[27] && error_lead != 5'd0) begin
                    error_norm <= error_norm << 1;
                    error_lead <= error_lead - 5'd1;
                end
                if ((weight_norm[27] || weight_lead == 5'd0)
                    && (error_norm[27] || error_lead == 5'd0)) begin
                    snr_run        <= 1'b0;
                    snr_scale      <= 1'b1;
                    log_difference <= $signed({1'b0, weight_lead, log_fraction(weight_norm[26:22])})
                                    - $signed({1'b0, error_lead, log_fraction(error_norm[26:22])});
                end
            end
            if (snr_scale) begin
                if (snr_product < 0)
                    pilot_snr <= '0;
                else if (|snr_product[21:20])
                    pilot_snr <= 10'd1023;
                else
                    pilot_snr <= snr_product[19:10];
            end
        end
    end

    assign snr_product = (22'(log_difference) <<< 8) + (22'(log_difference) <<< 7)
                       + 22'(log_difference) + 22'sd8704;

endmodule
