// ============================================================================
// combiner_scale.sv : member exponent alignment before the branch sum
// ============================================================================

module combiner_scale (
    input  logic               clk,
    input  logic               rst,

    input  logic [3:0]         start_taken,
    input  logic [3:0][5:0]    start_gain,
    input  logic [3:0][3:0]    start_shift,
    input  logic               commit,
    input  logic [3:0]         commit_mask,

    input  logic               lane_valid,
    input  logic [9:0]         lane_carrier,
    input  logic [3:0][17:0]   lane_re,
    input  logic [3:0][17:0]   lane_im,
    input  logic [3:0][17:0]   lane_w,

    output logic               scaled_valid,
    output logic [9:0]         scaled_carrier,
    output logic [3:0][17:0]   scaled_re,
    output logic [3:0][17:0]   scaled_im,
    output logic [3:0][17:0]   scaled_w
);

    // Record exponent of each code plus 10, so 0 for code 63 and 21 for
    // code 0. A case table, because a chain of range compares maps to
    // carry cells.
    function automatic logic [4:0] exponent(input logic [5:0] code);
        case (code)
            6'd0, 6'd1:                      return 5'd21;
            6'd2, 6'd3, 6'd4:                return 5'd20;
            6'd5, 6'd6, 6'd7:                return 5'd19;
            6'd8, 6'd9, 6'd10:               return 5'd18;
            6'd11, 6'd12, 6'd13:             return 5'd17;
            6'd14, 6'd15, 6'd16:             return 5'd16;
            6'd17, 6'd18, 6'd19:             return 5'd15;
            6'd20, 6'd21, 6'd22:             return 5'd14;
            6'd23, 6'd24, 6'd25:             return 5'd13;
            6'd26, 6'd27, 6'd28:             return 5'd12;
            6'd29, 6'd30, 6'd31:             return 5'd11;
            6'd32, 6'd33, 6'd34, 6'd35:      return 5'd10;
            6'd36, 6'd37, 6'd38:             return 5'd9;
            6'd39, 6'd40, 6'd41:             return 5'd8;
            6'd42, 6'd43, 6'd44:             return 5'd7;
            6'd45, 6'd46, 6'd47:             return 5'd6;
            6'd48, 6'd49, 6'd50:             return 5'd5;
            6'd51, 6'd52, 6'd53:             return 5'd4;
            6'd54, 6'd55, 6'd56:             return 5'd3;
            6'd57, 6'd58, 6'd59:             return 5'd2;
            6'd60, 6'd61, 6'd62:             return 5'd1;
            default:                         return 5'd0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Member exponents and shifts
    // ------------------------------------------------------------------------
    // A member's exponent is e(c) + 25 less its record shift, 0 to 36.
    logic [5:0]  start_exponent [4];
    logic [5:0]  top;
    logic [16:0] member_factor [4];
    logic        commit_late;

    // Cleared by the reset so that no unknown shift reaches the sums.
    always_ff @(posedge clk) begin
        logic [5:0] member [4];
        logic [5:0] pair   [2];
        logic [5:0] largest;
        logic [5:0] shift;

        // The largest member exponent is found by a tree of two compares,
        // because a chain of four missed clk_cmb at 5 bits.
        for (int b = 0; b < 4; b++)
            member[b] = commit_mask[b] ? start_exponent[b] : 6'd0;
        for (int k = 0; k < 2; k++)
            pair[k] = member[2*k] > member[2*k+1] ? member[2*k] : member[2*k+1];
        largest = pair[0] > pair[1] ? pair[0] : pair[1];

        if (rst) begin
            commit_late <= 1'b0;
            top         <= '0;
            for (int b = 0; b < 4; b++) begin
                start_exponent[b] <= '0;
                member_factor[b]  <= 17'd1 << 16;
            end
        end else begin
            for (int b = 0; b < 4; b++)
                if (start_taken[b])
                    start_exponent[b] <= {1'b0, exponent(start_gain[b])} + 6'd15
                                       - {2'b00, start_shift[b]};

            // largest member exponent in the commit cycle, shifts in the next
            commit_late <= commit;
            if (commit)
                top <= largest;
            // 2^(16 - s), and zero for a shift above 16
            if (commit_late)
                for (int b = 0; b < 4; b++) begin
                    shift = top - start_exponent[b];
                    for (int j = 0; j < 17; j++)
                        member_factor[b][j] <= shift == 6'(16 - j);
                end
        end
    end

    // ------------------------------------------------------------------------
    // Lane delay, shift and rounding
    // ------------------------------------------------------------------------
    // The lanes wait one cycle, because the first carrier of a symbol can
    // leave the alignment in the cycle after the commit, before its shift
    // is known. A right shift by d is a MULT18 product by 2^(16 - d), whose
    // bit 15 is the rounding bit, so the fabric holds only the incrementers.
    logic               delay_valid;
    logic [9:0]         delay_carrier;
    logic [3:0][17:0]   delay_re;
    logic [3:0][17:0]   delay_im;
    logic [3:0][17:0]   delay_w;
    logic               product_valid;
    logic [9:0]         product_carrier;
    logic [3:0][34:0]   product_re;
    logic [3:0][34:0]   product_im;
    logic [3:0][34:0]   product_w;
    wire  [3:0][17:0]   rounded_re;
    wire  [3:0][17:0]   rounded_im;
    wire  [3:0][17:0]   rounded_w;

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_valid   <= 1'b0;
            product_valid <= 1'b0;
            scaled_valid  <= 1'b0;
        end else begin
            delay_valid   <= lane_valid;
            product_valid <= delay_valid;
            scaled_valid  <= product_valid;
        end

        // delay
        delay_carrier <= lane_carrier;
        delay_re      <= lane_re;
        delay_im      <= lane_im;
        delay_w       <= lane_w;

        // shift as a product
        product_carrier <= delay_carrier;
        for (int b = 0; b < 4; b++) begin
            product_re[b] <= 35'($signed(delay_re[b]) * $signed({1'b0, member_factor[b]}));
            product_im[b] <= 35'($signed(delay_im[b]) * $signed({1'b0, member_factor[b]}));
            product_w[b]  <= 35'(delay_w[b] * member_factor[b]);
        end

        // round half up
        scaled_carrier <= product_carrier;
        scaled_re      <= rounded_re;
        scaled_im      <= rounded_im;
        scaled_w       <= rounded_w;
    end

    // The rounding takes each lane by a constant index, which every
    // simulator elaborates (a loop variable before a part-select is not
    // taken by Icarus Verilog)
    for (genvar g = 0; g < 4; g++) begin : g_round
        assign rounded_re[g] = product_re[g][33:16] + 18'(product_re[g][15]);
        assign rounded_im[g] = product_im[g][33:16] + 18'(product_im[g][15]);
        assign rounded_w[g]  = product_w[g][33:16] + 18'(product_w[g][15]);
    end

endmodule
