// =============================================================================
// tracking_edge_sketch.sv : leading-edge search, sizing sketch only
// =============================================================================

module tracking_edge_sketch (
    input  logic               clk,
    input  logic               rst,
    input  logic               sample,
    input  logic               span_first,
    input  logic               span_last,
    input  logic signed [20:0] metric,
    input  logic        [17:0] power,
    input  logic               best_taken,
    input  logic signed [20:0] best_metric,
    output logic        [4:0]  edge_first,
    output logic        [4:0]  edge_last,
    output logic        [5:0]  edge_sum,
    output logic               edge_done
);

    // ---- span store ----
    logic signed [20:0] store [0:16];
    logic        [4:0]  write_index, read_index;
    logic               writing, reading, found;
    logic        [17:0] best_power;
    logic signed [20:0] threshold, stored;

    always_ff @(posedge clk) begin
        if (sample && (writing || span_first))
            store[span_first ? 5'd0 : write_index] <= metric;
    end

    assign stored = store[read_index];

    // ---- power at the largest M ----
    always_ff @(posedge clk) begin
        if (best_taken)
            best_power <= power;
    end

    // ---- second pass over the stored span ----
    always_ff @(posedge clk) begin
        edge_done <= 1'b0;
        if (rst) begin
            writing <= 1'b0;
            reading <= 1'b0;
        end else if (sample) begin
            if (span_first) begin
                writing     <= 1'b1;
                write_index <= 5'd1;
            end else if (writing) begin
                write_index <= write_index + 5'd1;
                if (span_last) begin
                    writing    <= 1'b0;
                    reading    <= 1'b1;
                    read_index <= 5'd0;
                    found      <= 1'b0;
                    threshold  <= best_metric - 21'(best_power >> 6);
                end
            end else if (reading) begin
                if (stored >= threshold) begin
                    if (!found)
                        edge_first <= read_index;
                    edge_last <= read_index;
                    found     <= 1'b1;
                end
                read_index <= read_index + 5'd1;
                if (read_index == 5'd16) begin
                    reading   <= 1'b0;
                    edge_done <= 1'b1;
                end
            end
        end
    end

    assign edge_sum = 6'(edge_first) + 6'(edge_last);

endmodule
