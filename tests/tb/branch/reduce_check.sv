// ===========================================================================
// reduce_check.sv : correlator sample rounding, every input against the formula
// ===========================================================================
// reduce_rtl is a copy of reduce() in rtl/timing/guard_correlator.sv with the
// limits of rtl/timing/timing.sv;
// reduce_formula is round(fe x 2^s / 256) saturated to +-127.
// Run: iverilog -g2012 -o build/reduce_check tests/tb/branch/reduce_check.sv && vvp -n build/reduce_check

module reduce_check;
    function automatic logic signed [7:0] reduce_formula(input logic signed [15:0] value, input logic [2:0] shift);
        logic signed [20:0] rounded;
        rounded = ((21'(value) <<< shift) + 21'sd128) >>> 8;
        if (rounded > 21'sd127) return 8'sd127;
        if (rounded < -21'sd127) return -8'sd127;
        return rounded[7:0];
    endfunction
    // limits as timing.sv registers them with the scale
    function automatic logic signed [7:0] reduce_rtl(input logic signed [15:0] value, input logic [2:0] shift);
        logic signed [15:0] high, low;
        high = 16'sd32640 >>> shift;
        low  = -(16'sd32640 >>> shift);
        if (value >= high) return 8'sd127;
        if (value < low) return -8'sd127;
        return 8'((16'(value << shift) + 16'd128) >> 8);
    endfunction
    integer v, s, errors, checked;
    logic signed [7:0] a, b;
    initial begin
        errors = 0; checked = 0;
        for (s = 0; s < 5; s++)
            for (v = -32768; v < 32768; v++) begin
                a = reduce_formula(16'(v), 3'(s)); b = reduce_rtl(16'(v), 3'(s));
                checked++;
                if (a !== b) begin
                    if (errors < 5) $display("mismatch fe %0d, s %0d: formula %0d, rtl %0d", v, s, a, b);
                    errors++;
                end
            end
        $display("checked %0d, mismatches %0d", checked, errors);
        if (errors != 0) $fatal(1, "reduce_check: %0d mismatches", errors);
        $finish;
    end
endmodule
