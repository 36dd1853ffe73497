// ===========================================================================
// guard_correlator.sv : running guard correlation and timing metric
// ===========================================================================

module guard_correlator (
    input  logic               clk,
    input  logic               rst,

    input  logic               in_valid,
    input  logic               in_disc,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    input  logic [23:0]        in_time,
    input  logic [15:0]        in_index,

    input  logic               guard64,
    input  logic [2:0]         scale,
    input  logic signed [15:0] limit_high,
    input  logic signed [15:0] limit_low,
    input  logic               restart,
    input  logic [15:0]        restart_epoch,

    output logic               out_valid,
    output logic               out_disc,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q,
    output logic [23:0]        out_time,
    output logic [15:0]        out_index,
    output logic [15:0]        ahead_index,
    output logic signed [20:0] out_metric,
    output logic               out_good,
    output logic signed [18:0] out_re,
    output logic signed [18:0] out_im,
    output logic [14:0]        out_power,
    output logic signed [11:0] out_product,
    output logic [10:0]        out_square
);

    localparam int STAGES = 11;
    localparam int SIDE   = 1 + 1 + 16 + 16 + 24 + 16;

    // -----------------------------------------------------------------------
    // Sample sideband, carried beside the arithmetic
    // -----------------------------------------------------------------------

    logic [SIDE-1:0] side [1:STAGES];

    always_ff @(posedge clk) begin
        side[1] <= {in_valid, in_disc, in_i, in_q, in_time, in_index};
        for (int s = 2; s <= STAGES; s++)
            side[s] <= side[s-1];
        if (rst)
            for (int s = 1; s <= STAGES; s++)
                side[s][SIDE-1] <= 1'b0;
    end

    logic        v1, v6;
    logic [9:0]  index1;
    logic [6:0]  index4, index6;

    assign v1     = side[1][SIDE-1];
    assign v6     = side[6][SIDE-1];
    assign index1 = side[1][9:0];
    assign index4 = side[4][6:0];
    assign index6 = side[6][6:0];

    assign {out_valid, out_disc, out_i, out_q, out_time, out_index} = side[STAGES];
    assign ahead_index = side[STAGES-1][15:0];

    // -----------------------------------------------------------------------
    // Stage 1: correlator sample and 1,024-sample delay line
    // -----------------------------------------------------------------------

    // Saturation is decided on the unshifted sample against limits of
    // +-32,640 >> s, registered with the scale, so that the rounding adder
    // and the limit compares run side by side. Between the limits the
    // shifted sample fits 16 bits.
    function automatic logic signed [7:0] reduce(input logic signed [15:0] value,
                                                 input logic [2:0]         shift,
                                                 input logic signed [15:0] high,
                                                 input logic signed [15:0] low);
        if (value >= high)
            return 8'sd127;
        if (value < low)
            return -8'sd127;
        return 8'((16'(value << shift) + 16'd128) >> 8);
    endfunction

    logic signed [7:0] r_re1, r_im1;
    logic [15:0]       line [0:1023];
    logic [15:0]       line_read;

    always_ff @(posedge clk) begin
        r_re1     <= reduce(in_i, scale, limit_high, limit_low);
        r_im1     <= reduce(in_q, scale, limit_high, limit_low);
        line_read <= line[in_index[9:0]];
    end

    // Written one stage after the read, so a sample never reads and writes
    // one address in the same cycle
    always_ff @(posedge clk) begin
        if (v1)
            line[index1] <= {r_re1, r_im1};
    end

    // -----------------------------------------------------------------------
    // Epoch count
    // -----------------------------------------------------------------------

    logic        armed, counting;
    logic [15:0] epoch;
    logic [10:0] count;
    logic        match1, counting1;
    logic [10:0] k1;

    // The epoch is matched as the sample enters, one stage early, which is
    // safe because a restart names an index at least 20 samples ahead
    always_ff @(posedge clk)
        match1 <= in_valid && armed && !restart && (in_index == epoch);

    assign counting1 = match1 || counting;
    assign k1        = match1 ? 11'd0 : count;

    always_ff @(posedge clk) begin
        if (rst) begin
            armed    <= 1'b1;
            epoch    <= '0;
            counting <= 1'b0;
            count    <= '0;
        end else if (restart) begin
            armed    <= 1'b1;
            epoch    <= restart_epoch;
            counting <= 1'b0;
            count    <= '0;
        end else if (v1) begin
            if (match1)
                armed <= 1'b0;
            counting <= counting1;
            if (counting1 && k1 != 11'h7ff)
                count <= k1 + 11'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: operands
    // -----------------------------------------------------------------------

    logic signed [7:0] r_re2, r_im2, d_re2, d_im2;
    logic              first2, store_ok2, first3, store_ok3;

    always_ff @(posedge clk) begin
        r_re2     <= r_re1;
        r_im2     <= r_im1;
        d_re2     <= (counting1 && k1[10]) ? $signed(line_read[15:8]) : 8'sd0;
        d_im2     <= (counting1 && k1[10]) ? $signed(line_read[7:0])  : 8'sd0;
        first2    <= match1;
        store_ok2 <= counting1 && (k1 >= (guard64 ? 11'd64 : 11'd128));
    end

    // -----------------------------------------------------------------------
    // Stages 3 to 5: products
    // -----------------------------------------------------------------------

    // Shift-and-add keeps these four small products out of the MULT18 blocks.
    // Rows are added in pairs, then quads, then whole, one adder per stage,
    // so that no carry chain is longer than one adder at 128 MHz.
    function automatic logic signed [15:0] row_pair(input logic signed [7:0] a,
                                                    input logic [1:0]        bits,
                                                    input int                pair);
        logic signed [15:0] low, high;
        low  = bits[0] ? 16'(a) <<< (2 * pair) : 16'sd0;
        high = bits[1] ? 16'(a) <<< (2 * pair + 1) : 16'sd0;
        return (pair == 3) ? low - high : low + high;
    endfunction

    logic signed [3:0][15:0] pair_rr, pair_ii, pair_ir, pair_ri;
    logic signed [1:0][15:0] quad_rr, quad_ii, quad_ir, quad_ri;
    logic signed [15:0]      q_rr3, q_ii3, q_rr4, q_ii4;
    logic signed [15:0]      p_rr, p_ii, p_ir, p_ri, q_rr, q_ii;
    logic                    first4, store_ok4, first5, store_ok5;

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            pair_rr[pair] <= row_pair(r_re2, d_re2[2*pair +: 2], pair);
            pair_ii[pair] <= row_pair(r_im2, d_im2[2*pair +: 2], pair);
            pair_ir[pair] <= row_pair(r_im2, d_re2[2*pair +: 2], pair);
            pair_ri[pair] <= row_pair(r_re2, d_im2[2*pair +: 2], pair);
        end
        q_rr3     <= r_re2 * r_re2;
        q_ii3     <= r_im2 * r_im2;
        first3    <= first2;
        store_ok3 <= store_ok2;

        for (int quad = 0; quad < 2; quad++) begin
            quad_rr[quad] <= pair_rr[2*quad] + pair_rr[2*quad+1];
            quad_ii[quad] <= pair_ii[2*quad] + pair_ii[2*quad+1];
            quad_ir[quad] <= pair_ir[2*quad] + pair_ir[2*quad+1];
            quad_ri[quad] <= pair_ri[2*quad] + pair_ri[2*quad+1];
        end
        q_rr4     <= q_rr3;
        q_ii4     <= q_ii3;
        first4    <= first3;
        store_ok4 <= store_ok3;

        p_rr      <= quad_rr[0] + quad_rr[1];
        p_ii      <= quad_ii[0] + quad_ii[1];
        p_ir      <= quad_ir[0] + quad_ir[1];
        p_ri      <= quad_ri[0] + quad_ri[1];
        q_rr      <= q_rr4;
        q_ii      <= q_ii4;
        first5    <= first4;
        store_ok5 <= store_ok4;
    end

    // Unrounded sample power for the AGC, carried to the output stage
    logic [14:0] power_pipe [6:STAGES];

    always_ff @(posedge clk) begin
        power_pipe[6] <= 15'(q_rr) + 15'(q_ii);
        for (int s = 7; s <= STAGES; s++)
            power_pipe[s] <= power_pipe[s-1];
    end

    assign out_power = power_pipe[STAGES];

    // -----------------------------------------------------------------------
    // Stage 6: rounded products and the guard-length delay
    // -----------------------------------------------------------------------

    // Rounded products fit 12 and 11 bits, so the upper bits are sign copies
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] x_re5, x_im5, q5;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [11:0] xs_re6, xs_im6;
    logic [10:0]        qs6;
    logic               first6, store_ok6;
    logic [34:0]        store [0:127];
    logic [34:0]        store_read, store_read6;
    logic [6:0]         store_address;

    assign x_re5 = (17'(p_rr) + 17'(p_ii) + 17'sd8) >>> 4;
    assign x_im5 = (17'(p_ir) - 17'(p_ri) + 17'sd8) >>> 4;
    assign q5    = (17'(q_rr) + 17'(q_ii) + 17'sd8) >>> 4;

    // The RAM is read two stages ahead and its output registered, because
    // the block RAM clock-to-output alone takes half the cycle
    assign store_address = index4 - (guard64 ? 7'd64 : 7'd0);

    always_ff @(posedge clk) begin
        store_read  <= store[store_address];
        store_read6 <= store_read;
        xs_re6      <= x_re5[11:0];
        xs_im6      <= x_im5[11:0];
        qs6         <= q5[10:0];
        first6      <= first5;
        store_ok6   <= store_ok5;
    end

    always_ff @(posedge clk) begin
        if (v6)
            store[index6] <= {xs_re6, xs_im6, qs6};
    end

    // -----------------------------------------------------------------------
    // Stage 7: running sums
    // -----------------------------------------------------------------------

    logic signed [11:0] old_re, old_im;
    logic [10:0]        old_q;
    logic signed [18:0] sum_re, sum_im;
    logic [17:0]        sum_power;

    assign old_re = store_ok6 ? $signed(store_read6[34:23]) : 12'sd0;
    assign old_im = store_ok6 ? $signed(store_read6[22:11]) : 12'sd0;
    assign old_q  = store_ok6 ? store_read6[10:0] : 11'd0;

    always_ff @(posedge clk) begin
        if (v6) begin
            if (first6) begin
                sum_re    <= 19'(xs_re6);
                sum_im    <= 19'(xs_im6);
                sum_power <= 18'(qs6);
            end else begin
                sum_re    <= sum_re + 19'(xs_re6) - 19'(old_re);
                sum_im    <= sum_im + 19'(xs_im6) - 19'(old_im);
                sum_power <= sum_power + 18'(qs6) - 18'(old_q);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Stages 8 to 11: magnitude and metric
    // -----------------------------------------------------------------------

    logic [18:0]        abs_re8, abs_im8, big9, small9;
    logic [17:0]        power8, power9, power10;
    logic signed [18:0] re8, im8, re9, im9, re10, im10;
    logic [19:0]        magnitude10;

    always_ff @(posedge clk) begin
        abs_re8 <= sum_re[18] ? 19'(-sum_re) : 19'(sum_re);
        abs_im8 <= sum_im[18] ? 19'(-sum_im) : 19'(sum_im);
        power8  <= sum_power;
        re8     <= sum_re;
        im8     <= sum_im;

        big9    <= (abs_re8 >= abs_im8) ? abs_re8 : abs_im8;
        small9  <= (abs_re8 >= abs_im8) ? abs_im8 : abs_re8;
        power9  <= power8;
        re9     <= re8;
        im9     <= im8;

        magnitude10 <= 20'(big9) + 20'(small9 >> 2) + 20'(small9 >> 3);
        power10     <= power9;
        re10        <= re9;
        im10        <= im9;

        out_metric <= $signed({1'b0, magnitude10}) - $signed(21'(power10 >> 1))
                      - $signed(21'(power10 >> 2));
        out_good   <= magnitude10 > 20'(power10 >> 1);
        out_re     <= re10;
        out_im     <= im10;
    end

    // Rounded products of the sample, carried to the output stage for the
    // window part of the guard test
    logic signed [11:0] product_pipe [7:STAGES];
    logic [10:0]        square_pipe [7:STAGES];

    always_ff @(posedge clk) begin
        product_pipe[7] <= xs_re6;
        square_pipe[7]  <= qs6;
        for (int s = 8; s <= STAGES; s++) begin
            product_pipe[s] <= product_pipe[s-1];
            square_pipe[s]  <= square_pipe[s-1];
        end
    end

    assign out_product = product_pipe[STAGES];
    assign out_square  = square_pipe[STAGES];

endmodule
