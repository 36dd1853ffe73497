// ============================================================================
// combiner_demap.sv : max-log Gray demapper and soft-value quantiser
// ============================================================================

module combiner_demap #(
    parameter bit QAM256 = 1'b1
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               in_valid,
    input  logic               in_last,
    input  logic [1:0]         mod,
    input  logic signed [19:0] in_re,
    input  logic signed [19:0] in_im,
    input  logic        [19:0] in_w,
    output logic               out_valid,
    output logic               out_last,
    output logic [31:0]        out_data
);

    localparam int LEVELS = QAM256 ? 4 : 3;

    typedef logic signed [19:0] metric_t;

    // Metric fold
    function automatic metric_t fold(input metric_t previous, input logic [19:0] w, input int i);
        metric_t threshold;
        threshold = metric_t'(w >> i);
        return previous[19] ? threshold + previous : threshold - previous;
    endfunction

    // Soft value
    function automatic logic [3:0] quantise(input metric_t v);
        if (v >= 20'sd240)
            return 4'd7;
        if (v < -20'sd240)
            return 4'b1001;
        return 4'((v[8:0] + 9'd16) >> 5);
    endfunction

    // ------------------------------------------------------------------------
    // Metric chain
    // ------------------------------------------------------------------------
    metric_t     metric_re [LEVELS][LEVELS];
    metric_t     metric_im [LEVELS][LEVELS];
    logic [19:0] weight    [LEVELS];
    logic [LEVELS-1:0] chain_valid;
    logic [LEVELS-1:0] chain_last;

    always_ff @(posedge clk) begin
        if (rst)
            chain_valid <= '0;
        else
            chain_valid <= {chain_valid[LEVELS-2:0], in_valid};
        chain_last <= {chain_last[LEVELS-2:0], in_last};

        metric_re[0][0] <= metric_t'(in_re);
        metric_im[0][0] <= metric_t'(in_im);
        weight[0]       <= in_w;
        for (int s = 1; s < LEVELS; s++) begin
            for (int i = 0; i < LEVELS - 1; i++)
                if (i < s) begin
                    metric_re[s][i] <= metric_re[s-1][i];
                    metric_im[s][i] <= metric_im[s-1][i];
                end
            metric_re[s][s] <= fold(metric_re[s-1][s-1], weight[s-1], s);
            metric_im[s][s] <= fold(metric_im[s-1][s-1], weight[s-1], s);
            weight[s]       <= weight[s-1];
        end
    end

    // ------------------------------------------------------------------------
    // Quantise and pack
    // ------------------------------------------------------------------------
    logic [3:0] soft_re [LEVELS];
    logic [3:0] soft_im [LEVELS];
    logic       soft_ready;
    logic       soft_end;

    always_ff @(posedge clk) begin
        if (rst)
            soft_ready <= 1'b0;
        else
            soft_ready <= chain_valid[LEVELS-1];
        soft_end <= chain_last[LEVELS-1];
        for (int i = 0; i < LEVELS; i++) begin
            soft_re[i] <= quantise(metric_re[LEVELS-1][i]);
            soft_im[i] <= quantise(metric_im[LEVELS-1][i]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= soft_ready;
        out_last <= soft_end;
        case (mod)
            2'd0:    out_data <= {soft_re[0], soft_im[0], 24'd0};
            2'd1:    out_data <= {soft_re[0], soft_re[1], soft_im[0], soft_im[1], 16'd0};
            2'd2:    out_data <= {soft_re[0], soft_re[1], soft_re[2],
                                  soft_im[0], soft_im[1], soft_im[2], 8'd0};
            default: out_data <= {soft_re[0], soft_re[1], soft_re[2], soft_re[LEVELS-1],
                                  soft_im[0], soft_im[1], soft_im[2], soft_im[LEVELS-1]};
        endcase
    end

endmodule
