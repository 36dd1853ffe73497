// ============================================================================
// combiner_output.sv : phase correction, soft scale and symbol output
// ============================================================================

module combiner_output #(
    parameter bit QAM256 = 1'b1
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               available,
    output logic               read_enable,
    output logic [7:0]         read_address,
    input  logic [60:0]        read_word,

    input  logic               cs_ready,
    input  logic signed [17:0] cs_re,
    input  logic signed [17:0] cs_im,
    input  logic [1:0]         shift,
    input  logic [15:0]        count,
    input  logic [1:0]         mod,
    input  logic               guard,
    input  logic [3:0]         mask,
    input  logic               tlr_ready,
    input  logic [3:0]         drop,
    input  logic [3:0][9:0]    first,
    output logic               symbol_done,

    output logic               hdr_valid,
    output logic [15:0]        hdr_count,
    output logic [1:0]         hdr_mod,
    output logic               hdr_guard,
    output logic [3:0]         hdr_mask,
    output logic [15:0]        hdr_scale,
    output logic               soft_valid,
    output logic [31:0]        soft_data,
    output logic               tlr_valid,
    output logic [3:0]         tlr_drop,
    output logic [3:0][9:0]    tlr_first
);

    localparam int PILOTS = 100;
    localparam int DATA   = 700;

    typedef enum logic [2:0] {
        WAIT, PILOT, DRAIN, DIVIDE, HEADER, DATA_PASS, FINISH
    } pass_t;

    pass_t              pass;
    logic [9:0]         issued;
    logic signed [17:0] unit_re;
    logic signed [17:0] unit_im;
    logic               quarter;
    logic [3:0]         left;
    logic [24:0]        weight_sum;
    logic [15:0]        scale;
    logic               error_last;
    logic               soft_last;

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------
    logic       read_pilot;
    logic       read_last;

    always_comb begin
        read_enable = 1'b0;
        read_pilot  = 1'b0;
        read_last   = 1'b0;
        if (pass == PILOT) begin
            read_enable = available;
            read_pilot  = 1'b1;
            read_last   = issued == 10'(PILOTS - 1);
        end else if (pass == DATA_PASS) begin
            read_enable = available;
            read_last   = issued == 10'(DATA - 1);
        end
    end

    // Scale division
    logic [42:0] error_sum;
    logic [43:0] remainder;
    logic [15:0] quotient;
    logic [4:0]  divide_step;

    always_ff @(posedge clk) begin
        if (rst) begin
            pass         <= WAIT;
            issued       <= '0;
            read_address <= '0;
            hdr_valid    <= 1'b0;
            tlr_valid    <= 1'b0;
            symbol_done  <= 1'b0;
            scale        <= '0;
            divide_step  <= '0;
        end else begin
            hdr_valid   <= 1'b0;
            tlr_valid   <= 1'b0;
            symbol_done <= 1'b0;
            if (read_enable) begin
                read_address <= read_address + 8'd1;
                issued       <= issued + 10'd1;
            end

            case (pass)
                WAIT:
                    if (cs_ready && !symbol_done) begin
                        unit_re <= cs_re;
                        unit_im <= cs_im;
                        quarter <= shift == 2'd0;
                        left    <= shift[1] ? {shift[0], ~shift[0], 2'b00} : 4'd0;
                        issued  <= '0;
                        pass    <= PILOT;
                    end

                PILOT:
                    if (read_enable && read_last)
                        pass <= DRAIN;

                DRAIN:
                    if (error_last) begin
                        divide_step <= '0;
                        remainder   <= {15'd0, weight_sum, 4'd0};
                        quotient    <= '0;
                        pass        <= DIVIDE;
                    end

                DIVIDE: begin
                    if (divide_step == 5'd0) begin
                        if ({15'd0, weight_sum, 4'd0} >= {1'b0, error_sum}) begin
                            scale <= 16'hFFFF;
                            pass  <= HEADER;
                        end
                    end else if (divide_step <= 5'd16) begin
                        logic [44:0] doubled;
                        doubled = {remainder, 1'b0};
                        if (doubled >= {2'd0, error_sum}) begin
                            remainder <= 44'(doubled - {2'd0, error_sum});
                            quotient  <= {quotient[14:0], 1'b1};
                        end else begin
                            remainder <= doubled[43:0];
                            quotient  <= {quotient[14:0], 1'b0};
                        end
                    end
                    divide_step <= divide_step + 5'd1;
                    if (divide_step == 5'd17) begin
                        scale <= quotient;
                        pass  <= HEADER;
                    end
                end

                HEADER: begin
                    hdr_valid <= 1'b1;
                    hdr_count <= count;
                    hdr_mod   <= mod;
                    hdr_guard <= guard;
                    hdr_mask  <= mask;
                    hdr_scale <= mask == 4'd0 ? 16'd0 : scale;
                    issued    <= '0;
                    pass      <= DATA_PASS;
                end

                DATA_PASS:
                    if (read_enable && read_last)
                        pass <= FINISH;

                FINISH:
                    if (soft_last && tlr_ready) begin
                        tlr_valid   <= 1'b1;
                        tlr_drop    <= drop;
                        tlr_first   <= first;
                        symbol_done <= 1'b1;
                        pass        <= WAIT;
                    end

                default: pass <= WAIT;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Block shift and rotation, shared by the pilot and data passes
    // ------------------------------------------------------------------------
    function automatic logic signed [17:0] saturate18(input logic signed [28:0] value);
        if (value > 29'sd131071)
            return 18'sd131071;
        if (value < -29'sd131072)
            return -18'sd131072;
        return value[17:0];
    endfunction

    logic               fetch_valid, fetch_pilot, fetch_last;
    logic               quarter_valid, quarter_pilot, quarter_last, quarter_sign;
    logic signed [19:0] quarter_re, quarter_im;
    logic        [19:0] quarter_w;

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid   <= 1'b0;
            quarter_valid <= 1'b0;
        end else begin
            fetch_valid   <= read_enable;
            quarter_valid <= fetch_valid;
        end
        fetch_pilot   <= read_pilot;
        fetch_last    <= read_last;
        quarter_pilot <= fetch_pilot;
        quarter_last  <= fetch_last;
        quarter_sign  <= read_word[60];
        if (quarter) begin
            quarter_re <= $signed(read_word[59:40]) >>> 2;
            quarter_im <= $signed(read_word[39:20]) >>> 2;
            quarter_w  <= read_word[19:0] >> 2;
        end else begin
            quarter_re <= $signed(read_word[59:40]);
            quarter_im <= $signed(read_word[39:20]);
            quarter_w  <= read_word[19:0];
        end
    end

    logic               operand_valid, operand_pilot, operand_last, operand_sign;
    logic signed [17:0] operand_re, operand_im;
    logic        [17:0] operand_w;

    always_ff @(posedge clk) begin
        logic [27:0] lifted;
        lifted = 28'(quarter_w) << left;
        if (rst)
            operand_valid <= 1'b0;
        else
            operand_valid <= quarter_valid;
        operand_pilot <= quarter_pilot;
        operand_last  <= quarter_last;
        operand_sign  <= quarter_sign;
        operand_re    <= saturate18(29'(quarter_re));
        operand_im    <= saturate18(29'(quarter_im));
        operand_w     <= (lifted[27:18] != 10'd0) ? 18'h3FFFF : lifted[17:0];
    end

    logic               product_valid, product_pilot, product_last, product_sign;
    logic signed [35:0] product_re_a, product_im_b, product_re_b, product_im_a;
    logic        [17:0] product_w;

    always_ff @(posedge clk) begin
        if (rst)
            product_valid <= 1'b0;
        else
            product_valid <= operand_valid;
        product_pilot <= operand_pilot;
        product_last  <= operand_last;
        product_sign  <= operand_sign;
        product_w     <= operand_w;
        product_re_a  <= operand_re * unit_re;
        product_im_b  <= operand_im * unit_im;
        product_re_b  <= operand_re * unit_im;
        product_im_a  <= operand_im * unit_re;
    end

    // The rotation keeps 16 - left fraction bits fewer, which applies the
    // left part of the block shift without a shifter on the operands.
    logic               sum_valid, sum_pilot, sum_last, sum_sign;
    logic signed [36:0] sum_re, sum_im;
    logic        [17:0] sum_w;
    logic signed [36:0] half;

    assign half = 37'sd1 <<< (15 - int'(left));

    always_ff @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid;
        sum_pilot <= product_pilot;
        sum_last  <= product_last;
        sum_sign  <= product_sign;
        sum_w     <= product_w;
        sum_re    <= 37'(product_re_a) - 37'(product_im_b) + half;
        sum_im    <= 37'(product_re_b) + 37'(product_im_a) + half;
    end

    logic               shifted_valid, shifted_pilot, shifted_last, shifted_sign;
    logic signed [28:0] shifted_re, shifted_im;
    logic        [17:0] shifted_w;

    always_ff @(posedge clk) begin
        if (rst)
            shifted_valid <= 1'b0;
        else
            shifted_valid <= sum_valid;
        shifted_pilot <= sum_pilot;
        shifted_last  <= sum_last;
        shifted_sign  <= sum_sign;
        shifted_w     <= sum_w;
        shifted_re    <= 29'(sum_re >>> (16 - int'(left)));
        shifted_im    <= 29'(sum_im >>> (16 - int'(left)));
    end

    logic               rotated_valid, rotated_pilot, rotated_last, rotated_sign;
    logic signed [17:0] rotated_re, rotated_im;
    logic        [17:0] rotated_w;

    always_ff @(posedge clk) begin
        if (rst) begin
            rotated_valid <= 1'b0;
            weight_sum    <= '0;
        end else begin
            rotated_valid <= shifted_valid;
            if (pass == WAIT)
                weight_sum <= '0;
            else if (shifted_valid && shifted_pilot)
                weight_sum <= weight_sum + 25'(shifted_w);
        end
        rotated_pilot <= shifted_pilot;
        rotated_last  <= shifted_last;
        rotated_sign  <= shifted_sign;
        rotated_w     <= shifted_w;
        rotated_re    <= saturate18(shifted_re);
        rotated_im    <= saturate18(shifted_im);
    end

    // ------------------------------------------------------------------------
    // Pilot error power
    // ------------------------------------------------------------------------
    logic               signed_valid, signed_end;
    logic signed [18:0] signed_re;
    logic signed [17:0] signed_im;
    logic        [17:0] signed_w;
    logic               error_valid, error_end;
    logic signed [17:0] error_re, error_im;
    logic               square_valid, square_end;
    logic        [35:0] square_re, square_im;
    logic               power_valid, power_end;
    logic        [36:0] power;

    always_ff @(posedge clk) begin
        logic signed [19:0] difference;
        difference = 20'(signed_re) - 20'($signed({1'b0, signed_w}));
        if (rst) begin
            signed_valid <= 1'b0;
            error_valid  <= 1'b0;
            square_valid <= 1'b0;
            power_valid  <= 1'b0;
            error_last   <= 1'b0;
            error_sum    <= '0;
        end else begin
            signed_valid <= rotated_valid && rotated_pilot;
            error_valid  <= signed_valid;
            square_valid <= error_valid;
            power_valid  <= square_valid;
            error_last   <= power_valid && power_end;
            if (pass == WAIT)
                error_sum <= '0;
            else if (power_valid)
                error_sum <= error_sum + 43'(power);
        end
        signed_end <= rotated_last;
        signed_re  <= rotated_sign ? -19'(rotated_re) : 19'(rotated_re);
        signed_im  <= rotated_sign ? saturate18(-29'(rotated_im)) : rotated_im;
        signed_w   <= rotated_w;
        error_end  <= signed_end;
        error_re   <= saturate18(29'(difference));
        error_im   <= signed_im;
        square_end <= error_end;
        square_re  <= 36'(error_re * error_re);
        square_im  <= 36'(error_im * error_im);
        power_end  <= square_end;
        power      <= 37'(square_re) + 37'(square_im);
    end

    // ------------------------------------------------------------------------
    // Soft scale and demapper
    // ------------------------------------------------------------------------
    logic               scaled_valid, scaled_last;
    logic signed [19:0] scaled_re, scaled_im;
    logic        [19:0] scaled_w;

    logic               scale_valid, scale_last;
    logic signed [34:0] scale_product_re, scale_product_im;
    logic        [33:0] scale_product_w;

    always_ff @(posedge clk) begin
        if (rst)
            scale_valid <= 1'b0;
        else
            scale_valid <= rotated_valid && !rotated_pilot;
        scale_last <= rotated_last;
        scale_product_re   <= 35'(rotated_re) * 35'($signed({1'b0, scale}));
        scale_product_im   <= 35'(rotated_im) * 35'($signed({1'b0, scale}));
        scale_product_w   <= 34'(rotated_w) * 34'(scale);
    end

    // Product shift by 14 + m
    always_ff @(posedge clk) begin
        if (rst)
            scaled_valid <= 1'b0;
        else
            scaled_valid <= scale_valid;
        scaled_last <= scale_last;
        scaled_re   <= 20'(scale_product_re >>> (15 + int'(hdr_mod)));
        scaled_im   <= 20'(scale_product_im >>> (15 + int'(hdr_mod)));
        scaled_w    <= 20'(scale_product_w >> (15 + int'(hdr_mod)));
    end

    combiner_demap #(.QAM256(QAM256)) u_demap (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (scaled_valid),
        .in_last    (scaled_last),
        .mod        (hdr_mod),
        .in_re      (scaled_re),
        .in_im      (scaled_im),
        .in_w       (scaled_w),
        .out_valid  (soft_valid),
        .out_last   (soft_last),
        .out_data   (soft_data)
    );

endmodule
