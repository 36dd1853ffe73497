// ============================================================================
// capture.sv : ADC lane capture, word alignment and crossing FIFO
// ============================================================================

// BRANCH is kept for the module contract and names nothing inside
/* verilator lint_off UNUSEDPARAM */
module capture #(
    parameter int BRANCH       = 0,
    parameter int FIFO_BITS    = 4,
    parameter int ALARM_MARGIN = 4,
    parameter int STALL_CYCLES = 6,
    parameter bit EDGE_BRIDGE  = 1'b0
) (
    input  logic        dco,
    input  logic        fco,
    input  logic [3:0]  lane,

    input  logic        clk_ref,
    input  logic        eclk_stop,
    input  logic        div_reset,
    input  logic        rst_rx,
    output logic        clk_rx,

    input  logic        clk_dp,
    input  logic        rst_branch,
    output logic        smp_valid,
    output logic        smp_disc,
    output logic [11:0] smp_i,
    output logic [11:0] smp_q,
    output logic [9:0]  fill_level,
    output logic        fill_alarm,
    output logic        loss,

    input  logic             clk_host,
    input  logic             rst_host,
    input  logic [4:0][6:0]  lane_delay,
    input  logic [11:0]      test_pattern,
    input  logic             lane_check,
    output logic [15:0]      frame_errors,
    output logic [3:0][15:0] lane_errors
);
/* verilator lint_on UNUSEDPARAM */

    localparam logic [FIFO_BITS:0] HALF = (FIFO_BITS + 1)'(1 << (FIFO_BITS - 1));

    // ------------------------------------------------------------------------
    // Edge clock and divider
    // ------------------------------------------------------------------------

    // The stop and divider reset are registered again beside the clock cells,
    // so the controller can be placed anywhere along the top edge.
    logic stop_q;
    logic div_reset_q;

    always_ff @(posedge clk_ref) begin
        stop_q      <= eclk_stop;
        div_reset_q <= div_reset;
    end

    logic clk_rx_edge;
    logic dco_edge;

    // Each side has one CLKDIVF per edge clock index, and nextpnr gives both
    // banks of a side index 0 unless an edge clock bridge drives the
    // synchroniser. The bridge moves this capture to index 1.
    if (EDGE_BRIDGE) begin : gen_bridge
        ECLKBRIDGECS bridge (
            .CLK0   (dco),
            .CLK1   (dco),
            .SEL    (1'b0),
            .ECSOUT (dco_edge)
        );
    end else begin : gen_direct
        assign dco_edge = dco;
    end

    ECLKSYNCB edge_sync (
        .ECLKI (dco_edge),
        .STOP  (stop_q),
        .ECLKO (clk_rx_edge)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (clk_rx_edge),
        .RST     (div_reset_q),
        .ALIGNWD (1'b0),
        .CDIVX   (clk_rx)
    );

    logic rst_capture;

    reset_sync rx_reset (
        .clk     (clk_rx),
        .rst_in  (rst_rx),
        .rst_out (rst_capture)
    );

    // ------------------------------------------------------------------------
    // Tap settings from the host
    // ------------------------------------------------------------------------

    localparam logic [6:0]  TAP_DEFAULT   = capture_pkg::tap_default(EDGE_BRIDGE);
    localparam logic [47:0] CONTROL_RESET = {13'd0, {5{TAP_DEFAULT}}};

    logic [4:0][6:0] lane_delay_rx;
    logic [11:0]     test_pattern_rx;
    logic            lane_check_rx;

    // The word is sent again after every acknowledge, so a capture reset
    // picks up the host's taps as soon as it ends.
    /* verilator lint_off PINCONNECTEMPTY */
    cdc_bus #(
        .WIDTH (48),
        .RESET (CONTROL_RESET)
    ) control_cross (
        .src_clk    (clk_host),
        .src_rst    (rst_host),
        .src_data   ({lane_check, test_pattern, lane_delay}),
        .src_load   (1'b1),
        .src_busy   (),
        .dst_clk    (clk_rx),
        .dst_rst    (rst_capture),
        .dst_data   ({lane_check_rx, test_pattern_rx, lane_delay_rx}),
        .dst_update ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Tap stepping
    // ------------------------------------------------------------------------

    // Index 0 is the frame clock, 1 to 4 the data lanes, as in gen_lane
    logic [4:0][6:0] tap_target;
    logic [4:0][6:0] tap_now;
    logic [4:0]      tap_pending;
    logic [4:0]      tap_down;
    logic [4:0]      tap_move;
    logic [1:0]      tap_phase;

    assign tap_target = {lane_delay_rx[3:0], lane_delay_rx[4]};

    // LOADN holds every DELAYF at its default during reset, so tap_now
    // starts from the cell's own value. One step takes four cycles, with
    // DIRECTION settled a cycle before MOVE rises and held until it falls.
    // The sequencer leaves reset in phase 3, which is then idle, because
    // LOADN reaches the cells two registers after the reset and MOVE one.
    // The first MOVE thus comes no earlier than two cycles after LOADN.
    always_ff @(posedge clk_rx) begin
        if (rst_capture) begin
            tap_phase   <= 2'd3;
            tap_pending <= '0;
            tap_down    <= '0;
            tap_move    <= '0;
            tap_now     <= {5{TAP_DEFAULT}};
        end else begin
            tap_phase <= tap_phase + 2'd1;
            for (int index = 0; index < 5; index++) begin
                case (tap_phase)
                    2'd0: begin
                        tap_pending[index] <= (tap_target[index] != tap_now[index]);
                        tap_down[index]    <= (tap_target[index] < tap_now[index]);
                    end
                    2'd1: tap_move[index] <= tap_pending[index];
                    2'd3: begin
                        tap_move[index] <= 1'b0;
                        if (tap_move[index])
                            tap_now[index] <= tap_down[index] ? tap_now[index] - 7'd1
                                                              : tap_now[index] + 7'd1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Delay cell controls
    // ------------------------------------------------------------------------

    // The capture reset fans out across the bank, so LOADN is taken from it
    // once here and again beside every pin, and MOVE and DIRECTION are
    // registered beside their pins too. Each cell control thus arrives on a
    // short route from a flip-flop of its own.
    /* verilator lint_off PROCASSINIT */
    logic load_bank = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_rx)
        load_bank <= !rst_capture;

    // ------------------------------------------------------------------------
    // Input delay, 4:1 gearing and 4-bit to 6-bit gearbox
    // ------------------------------------------------------------------------

    // Each lane keeps the unread bits of its stream, oldest at the top of the
    // count. A slip drops the oldest bit of every lane at once, which moves
    // the word boundary one bit later.
    logic [3:0]      stream_count;
    logic [3:0]      count_next;
    logic [3:0]      word_top;
    logic            slip;
    logic            word_valid;
    logic [4:0][5:0] word;

    assign count_next = stream_count + 4'd4 - {3'd0, slip};
    assign word_top   = (count_next >= 4'd6) ? count_next - 4'd1 : 4'd5;

    always_ff @(posedge clk_rx) begin
        if (rst_capture) begin
            stream_count <= '0;
            word_valid   <= 1'b0;
        end else begin
            word_valid <= (count_next >= 4'd6);
            if (count_next >= 4'd6)
                stream_count <= count_next - 4'd6;
            else
                stream_count <= count_next;
        end
    end

    // Index 0 is the frame clock, 1 to 4 the data lanes
    logic [4:0] pins;

    assign pins = {lane, fco};

    for (genvar index = 0; index < 5; index++) begin : gen_lane
        logic       delayed;
        logic       q0, q1, q2, q3;
        logic [3:0] nibble;
        logic [5:0] stream;
        logic [9:0] stream_next;

        /* verilator lint_off PROCASSINIT */
        logic cell_load      = 1'b0;
        logic cell_move      = 1'b0;
        logic cell_direction = 1'b0;
        /* verilator lint_on PROCASSINIT */

        // keep stops Yosys from merging the equal LOADN registers of the
        // five pins into one
        (* keep *) always_ff @(posedge clk_rx) begin
            cell_load      <= load_bank;
            cell_move      <= tap_move[index];
            cell_direction <= tap_down[index];
        end

        DELAYF #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (int'(TAP_DEFAULT))
        ) delay (
            .A         (pins[index]),
            .LOADN     (cell_load),
            .MOVE      (cell_move),
            .DIRECTION (cell_direction),
            .Z         (delayed),
            /* verilator lint_off PINCONNECTEMPTY */
            .CFLAG     ()
            /* verilator lint_on PINCONNECTEMPTY */
        );

        IDDRX2F gearing (
            .D       (delayed),
            .SCLK    (clk_rx),
            .ECLK    (clk_rx_edge),
            .RST     (rst_capture),
            .ALIGNWD (1'b0),
            .Q0      (q0),
            .Q1      (q1),
            .Q2      (q2),
            .Q3      (q3)
        );

        // Q0 is the earliest bit, so it lands in the highest position
        assign stream_next = {stream[5:0], nibble};

        always_ff @(posedge clk_rx) begin
            nibble      <= {q0, q1, q2, q3};
            stream      <= stream_next[5:0];
            word[index] <= stream_next[word_top -: 6];
        end
    end

    // Lane 0 carries the odd bits and lane 1 the even bits, MSB first
    logic [11:0] sample_i;
    logic [11:0] sample_q;

    always_comb begin
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            sample_i[2 * bit_index + 1] = word[1][bit_index];
            sample_i[2 * bit_index]     = word[2][bit_index];
            sample_q[2 * bit_index + 1] = word[3][bit_index];
            sample_q[2 * bit_index]     = word[4][bit_index];
        end
    end

    // ------------------------------------------------------------------------
    // Word alignment
    // ------------------------------------------------------------------------

    localparam logic [5:0] FRAME_PATTERN = 6'b111000;
    localparam int         LOCK_WORDS    = 4;
    localparam int         LOSS_WORDS    = 8;
    localparam int         SETTLE_WORDS  = 3;

    typedef enum logic [1:0] {
        SEARCH,
        ALIGNED,
        DRAIN
    } align_state_t;

    align_state_t align_state;
    logic [3:0]   good_words;
    logic [3:0]   bad_words;
    logic [1:0]   settle;
    logic         frame_good;
    logic         disc_pending;

    logic                 fifo_wen;
    logic                 fifo_wfull;
    logic [FIFO_BITS:0]   fifo_wlevel;

    assign frame_good = (word[0] == FRAME_PATTERN);
    assign fifo_wen   = (align_state == ALIGNED) && word_valid && !fifo_wfull;

    always_ff @(posedge clk_rx) begin
        slip <= 1'b0;

        if (rst_capture) begin
            align_state  <= SEARCH;
            good_words   <= '0;
            bad_words    <= '0;
            settle       <= 2'(SETTLE_WORDS);
            disc_pending <= 1'b1;
        end else if (word_valid) begin
            if (fifo_wen)
                disc_pending <= 1'b0;

            case (align_state)
                SEARCH: begin
                    bad_words <= '0;
                    if (settle != 0) begin
                        settle <= settle - 2'd1;
                    end else if (!frame_good) begin
                        slip       <= 1'b1;
                        good_words <= '0;
                        settle     <= 2'(SETTLE_WORDS);
                    end else if (good_words == 4'(LOCK_WORDS - 1)) begin
                        align_state <= ALIGNED;
                    end else begin
                        good_words <= good_words + 4'd1;
                    end
                end

                ALIGNED, DRAIN: begin
                    if (frame_good)
                        bad_words <= '0;
                    else
                        bad_words <= bad_words + 4'd1;

                    if (!frame_good && bad_words == 4'(LOSS_WORDS - 1)) begin
                        align_state  <= SEARCH;
                        good_words   <= '0;
                        settle       <= 2'(SETTLE_WORDS);
                        disc_pending <= 1'b1;
                    end else if (align_state == ALIGNED && fifo_wfull) begin
                        align_state  <= DRAIN;
                        disc_pending <= 1'b1;
                    end else if (align_state == DRAIN && !fifo_wfull &&
                                 fifo_wlevel <= HALF) begin
                        align_state <= ALIGNED;
                    end
                end

                default: align_state <= SEARCH;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame and lane error counts
    // ------------------------------------------------------------------------

    // Lane 0 carries the odd bits of the pattern and lane 1 the even bits,
    // and the Q lanes repeat them
    logic [1:0][5:0] pattern_word;

    always_comb
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            pattern_word[0][bit_index] = test_pattern_rx[2 * bit_index + 1];
            pattern_word[1][bit_index] = test_pattern_rx[2 * bit_index];
        end

    // The settle words after a slip are not judged, and lane words count
    // only while the word boundary is known
    logic       frame_judged;
    logic       lane_judged;
    logic [4:0] error_event;

    assign frame_judged = word_valid && !(align_state == SEARCH && settle != 0);
    assign lane_judged  = word_valid && lane_check_rx && align_state != SEARCH;

    always_ff @(posedge clk_rx) begin
        error_event[0] <= frame_judged && !frame_good;
        for (int index = 1; index < 5; index++)
            error_event[index] <= lane_judged &&
                                  word[index] != pattern_word[(index - 1) % 2];
    end

    // The counts carry no reset, so a capture reset never disturbs the
    // host's difference of two reads. They start from zero at configuration.
    /* verilator lint_off PROCASSINIT */
    logic [4:0][15:0] error_count = '0;
    logic [4:0][15:0] error_gray  = '0;

    always_ff @(posedge clk_rx)
        for (int index = 0; index < 5; index++) begin
            if (error_event[index])
                error_count[index] <= error_count[index] + 16'd1;
            error_gray[index] <= error_count[index] ^ (error_count[index] >> 1);
        end
    /* verilator lint_on PROCASSINIT */

    logic [4:0][15:0] error_gray_host;

    cdc_sync #(.WIDTH(80)) error_sync (
        .clk (clk_host),
        .d   (error_gray),
        .q   (error_gray_host)
    );

    function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
        logic [15:0] binary;
        binary[15] = gray[15];
        for (int bit_index = 14; bit_index >= 0; bit_index--)
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        return binary;
    endfunction

    always_ff @(posedge clk_host) begin
        frame_errors <= gray_to_binary(error_gray_host[0]);
        for (int index = 0; index < 4; index++)
            lane_errors[index] <= gray_to_binary(error_gray_host[index + 1]);
    end

    // ------------------------------------------------------------------------
    // Crossing FIFO
    // ------------------------------------------------------------------------

    logic                 fifo_ren;
    logic [24:0]          fifo_rdata;
    logic                 fifo_rempty;
    logic [FIFO_BITS:0]   fifo_rlevel;

    async_fifo #(
        .WIDTH     (25),
        .ADDR_BITS (FIFO_BITS)
    ) crossing (
        .wclk   (clk_rx),
        .wrst   (rst_capture),
        .wen    (fifo_wen),
        .wdata  ({disc_pending, sample_i, sample_q}),
        .wfull  (fifo_wfull),
        .wlevel (fifo_wlevel),
        .rclk   (clk_dp),
        .rrst   (rst_branch),
        .ren    (fifo_ren),
        .rdata  (fifo_rdata),
        .rempty (fifo_rempty),
        .rlevel (fifo_rlevel)
    );

    // Write activity and health, seen from clk_dp
    logic [3:0] write_count;
    logic [3:0] write_gray;
    logic       healthy;

    always_ff @(posedge clk_rx) begin
        if (rst_capture)
            write_count <= '0;
        else if (fifo_wen)
            write_count <= write_count + 4'd1;
        write_gray <= write_count ^ (write_count >> 1);
        healthy    <= !rst_capture && (align_state == ALIGNED);
    end

    logic [3:0] write_gray_dp;
    logic [3:0] write_gray_last;
    logic       healthy_dp;

    cdc_sync #(.WIDTH(4)) write_gray_sync (
        .clk (clk_dp),
        .d   (write_gray),
        .q   (write_gray_dp)
    );

    cdc_sync healthy_sync (
        .clk (clk_dp),
        .d   (healthy),
        .q   (healthy_dp)
    );

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------

    // After any loss the reader discards GUARD_WORDS words written while the
    // writer looked healthy before it refills to half depth. A DCO pause can
    // break the word alignment without a reset, and the writer needs up to
    // eight words to notice, so those words never reach the datapath.
    localparam int GUARD_WORDS = 16;

    logic [4:0] stall_count;
    logic [4:0] guard_count;
    logic       stalled;
    logic       guarded;
    logic       running;
    logic       first_pending;

    assign stalled  = (stall_count >= 5'(STALL_CYCLES));
    assign guarded  = (guard_count >= 5'(GUARD_WORDS));
    assign fifo_ren = !fifo_rempty && (running || !healthy_dp || !guarded);

    always_ff @(posedge clk_dp) begin
        write_gray_last <= write_gray_dp;

        if (rst_branch) begin
            stall_count   <= '0;
            guard_count   <= '0;
            running       <= 1'b0;
            first_pending <= 1'b1;
            loss          <= 1'b1;
            smp_valid     <= 1'b0;
            smp_disc      <= 1'b0;
            fill_alarm    <= 1'b0;
        end else begin
            if (write_gray_dp != write_gray_last)
                stall_count <= '0;
            else if (!stalled)
                stall_count <= stall_count + 5'd1;

            smp_valid <= running && !fifo_rempty;
            smp_disc  <= fifo_rdata[24] || first_pending;

            // An empty FIFO while running is a bubble, not a loss, because a
            // slower ADC clock must only give gaps that every unit tolerates.
            if (running) begin
                if (!healthy_dp || stalled) begin
                    running       <= 1'b0;
                    guard_count   <= '0;
                    first_pending <= 1'b1;
                    loss          <= 1'b1;
                end else if (!fifo_rempty) begin
                    first_pending <= 1'b0;
                    loss          <= 1'b0;
                end
            end else if (!healthy_dp || stalled) begin
                guard_count <= '0;
            end else if (!guarded) begin
                if (fifo_ren)
                    guard_count <= guard_count + 5'd1;
            end else if (fifo_rlevel >= HALF) begin
                running <= 1'b1;
            end

            fill_alarm <= running &&
                          (fifo_rlevel < HALF - (FIFO_BITS + 1)'(ALARM_MARGIN) ||
                           fifo_rlevel > HALF + (FIFO_BITS + 1)'(ALARM_MARGIN));
        end

        smp_i <= fifo_rdata[23:12];
        smp_q <= fifo_rdata[11:0];
    end

    assign fill_level = 10'(fifo_rlevel);

endmodule
