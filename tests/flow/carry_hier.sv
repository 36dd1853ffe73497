// ============================================================================
// carry_hier.sv : carry chains across kept hierarchy for the carry-end cases
// ============================================================================

// Kept as a module of its own, as every unit of the whole design is. The
// compare's carry out leaves through bit 1 of flags and is read only in the
// parent, and bit 1 of steps is a carry out of the parent.
module carry_slice (
    input  logic       clk,
    input  logic [7:0] a,
    input  logic [7:0] b,
    input  logic [1:0] steps,
    output logic [7:0] count,
    output logic [1:0] flags,
    output logic [8:0] total
);
    assign flags = {a >= b, a[0] & b[0]};

    always_ff @(posedge clk) begin
        if (steps[1] ^ steps[0])
            count <= count + 8'd1;
        total <= {1'b0, a} + {1'b0, b};
    end
endmodule

module carry_hier (
    input  logic       clk,
    input  logic [7:0] a,
    input  logic [7:0] b,
    input  logic [7:0] c,
    output logic [1:0] order,
    output logic [9:0] chained,
    output logic [7:0] count,
    output logic [8:0] total,
    output logic [7:0] scaled,
    output logic [1:0] flags_seen
);
    logic [8:0] wide;
    logic [1:0] flags;
    logic       under;
    logic       step;

    // Compare straight to a module output
    assign order = {a >= b, a[7] ^ b[7]};

    // Compare into the next adder
    assign under   = c >= a;
    assign wide    = {1'b0, a} + {1'b0, b};
    assign chained = {1'b0, wide} + {1'b0, under, c};

    // Compare read only by the kept module's input
    assign step = b >= c;

    carry_slice slice (
        .clk   (clk),
        .a     (a),
        .b     (c),
        .steps ({step, a[0]}),
        .count (count),
        .flags (flags),
        .total (total)
    );

    always_ff @(posedge clk) begin
        flags_seen <= flags;
        scaled     <= flags[1] ? scaled + c : scaled - b;
    end
endmodule
