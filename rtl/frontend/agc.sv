// ===========================================================================
// agc.sv : gain word of one branch, manual and automatic
// ===========================================================================

module agc (
    input  logic        clk,
    input  logic        rst,

    input  logic        smp_valid,
    input  logic [15:0] smp_index,
    input  logic [14:0] smp_power,

    input  logic        restart,
    input  logic [15:0] restart_epoch,
    input  logic        locked,
    input  logic        guard64,
    input  logic        boundary_valid,
    input  logic [15:0] boundary,

    input  logic [5:0]  cfg_gain,
    input  logic        cfg_auto,
    input  logic [7:0]  cfg_target,

    output logic [5:0]  gain_word,
    output logic        gain_strobe,

    output logic        level_valid,
    output logic [15:0] level_index,
    output logic [4:0]  level_octave,
    output logic        level_floor
);

    localparam logic [15:0] LEAD        = 16'd34;
    localparam logic [8:0]  BLOCK_LAST  = 9'd511;
    localparam logic [5:0]  CODE_MIN    = 6'd20;
    localparam logic [5:0]  CODE_MAX    = 6'd63;
    localparam logic [4:0]  FLOOR       = 5'd6;
    localparam int          FLOOR_STEP  = 6;

    // -----------------------------------------------------------------------
    // Inputs, one cycle after the timing unit
    // -----------------------------------------------------------------------

    // Every input is registered together, so each sample meets the timing
    // unit's state and the settings of its own cycle there. This keeps the
    // compares below off the timing unit's sample index.
    logic        in_valid, in_restart, in_locked, in_guard64, in_boundary_valid;
    logic [15:0] in_index, in_epoch, in_boundary;
    logic [14:0] in_power;
    logic [5:0]  in_gain;
    logic        in_auto;
    logic [7:0]  in_target;

    always_ff @(posedge clk) begin
        in_valid          <= !rst && smp_valid;
        in_index          <= smp_index;
        in_power          <= smp_power;
        in_restart        <= !rst && restart;
        in_epoch          <= restart_epoch;
        in_locked         <= locked;
        in_guard64        <= guard64;
        in_boundary_valid <= !rst && boundary_valid;
        in_boundary       <= boundary;
        in_gain           <= cfg_gain;
        in_auto           <= cfg_auto;
        in_target         <= cfg_target;
    end

    logic [15:0] guard_length;
    assign guard_length = in_guard64 ? 16'd64 : 16'd128;

    // -----------------------------------------------------------------------
    // Load sample of the next boundary
    // -----------------------------------------------------------------------

    // The boundary is stable for hundreds of samples before its load sample,
    // so it is registered once more here. A restart disarms the load in its
    // own cycle, before the boundary's valid has fallen in this copy. The
    // load sample is compared a cycle early, from the inputs that become
    // in_index and load_at, to keep the compare off the gain word enable.
    logic        load_armed;
    logic [15:0] load_at;
    logic        load_here;
    logic        load_now;

    always_ff @(posedge clk) begin
        load_armed <= !rst && !in_restart && in_boundary_valid;
        load_at    <= in_boundary - LEAD;
        load_here  <= smp_index == in_boundary - LEAD;
    end

    assign load_now = in_valid && !in_restart && load_armed && load_here;

    // -----------------------------------------------------------------------
    // Level blocks
    // -----------------------------------------------------------------------

    logic        block_armed, block_active, block_track;
    logic [15:0] block_start;
    logic [8:0]  block_count;
    logic [23:0] block_sum;
    logic [15:0] acquire_start;
    logic        acquire_first;

    logic        track_begin, acquire_begin, take, block_done;
    logic [8:0]  count_now;

    assign track_begin   = in_valid && !in_restart && block_armed && (in_index == block_start);
    assign acquire_begin = in_valid && !in_restart && !in_locked && !load_now &&
                           (in_index == acquire_start);
    assign take          = in_valid && !in_restart && !load_now &&
                           (block_active || track_begin || acquire_begin);
    assign count_now     = (track_begin || acquire_begin) ? 9'd0 : block_count;

    // A block ends only while active, never on its first sample, so its end
    // is decided without the start compares. An acquisition block that is
    // still active at a load has no effect, because the branch is locked.
    assign block_done    = in_valid && !in_restart && block_active && (block_count == BLOCK_LAST);

    always_ff @(posedge clk) begin
        if (rst || in_restart) begin
            block_armed   <= 1'b0;
            block_active  <= 1'b0;
            acquire_start <= rst ? 16'd0 : in_epoch;
            acquire_first <= 1'b1;
        end else begin
            if (load_now) begin
                block_armed  <= 1'b1;
                block_active <= 1'b0;
                block_track  <= 1'b1;
                block_start  <= load_at + LEAD + guard_length;
            end
            if (acquire_begin) begin
                block_track   <= 1'b0;
                acquire_start <= acquire_start + 16'd1023 + guard_length +
                                 (acquire_first ? 16'd0 : 16'd1);
                acquire_first <= 1'b0;
            end
            if (track_begin)
                block_armed <= 1'b0;
            if (take) begin
                block_active <= !block_done;
                block_count  <= count_now + 9'd1;
            end
        end
    end

    // The sum is formed one cycle after the sample, to keep the block
    // decisions off the adder. What the reading is measured against is
    // taken in the sample's own cycle.
    logic        add_take, add_begin, add_done, add_apply, add_scale;
    logic [14:0] add_power;
    logic [5:0]  add_code;
    logic [7:0]  add_target;
    logic [23:0] sum_next;

    always_ff @(posedge clk) begin
        add_take   <= !rst && take;
        add_begin  <= track_begin || acquire_begin;
        add_done   <= !rst && block_done;
        add_power  <= in_power;
        if (block_done) begin
            add_apply   <= !block_track && !in_locked && in_auto;
            add_scale   <= !block_track && !in_locked && !in_auto;
            add_code    <= gain_word;
            add_target  <= in_target;
            level_index <= in_index;
        end
    end

    assign sum_next = (add_begin ? 24'd0 : block_sum) + 24'(add_power);

    always_ff @(posedge clk)
        if (add_take)
            block_sum <= sum_next;

    // -----------------------------------------------------------------------
    // Reading to code
    // -----------------------------------------------------------------------

    (* rom_style = "logic" *) logic [10:0] octave_table [0:23];
    (* rom_style = "logic" *) logic [5:0]  fraction_table [0:31];
    initial begin
        `include "agc_table.svh"
    end

    // Stage 1: the block's sum and what it is measured against
    logic        s1_valid, s1_apply, s1_scale;
    logic [23:0] s1_sum;
    logic [5:0]  s1_code;
    logic [7:0]  s1_target;

    always_ff @(posedge clk) begin
        s1_valid  <= !rst && add_done;
        s1_apply  <= add_apply;
        s1_scale  <= add_scale;
        s1_sum    <= sum_next;
        s1_code   <= add_code;
        s1_target <= add_target;
    end

    // Stage 2: leading one
    logic [4:0]  leading;
    logic        s2_valid, s2_apply, s2_floor, s2_scale;
    logic [23:0] s2_sum;
    logic [4:0]  s2_octave;
    logic [5:0]  s2_code;
    logic [7:0]  s2_target;

    always_comb begin
        leading = 5'd0;
        for (int bit_index = 0; bit_index < 24; bit_index++)
            if (s1_sum[bit_index])
                leading = 5'(bit_index);
    end

    always_ff @(posedge clk) begin
        s2_valid  <= !rst && s1_valid;
        s2_apply  <= s1_apply;
        s2_scale  <= s1_scale;
        s2_floor  <= (leading < FLOOR);
        s2_sum    <= s1_sum;
        s2_octave <= leading;
        s2_code   <= s1_code;
        s2_target <= s1_target;
    end

    // Scale reading for the timing unit, registered so that the leading one
    // does not fan out into the timing unit's scale choice
    always_ff @(posedge clk) begin
        level_valid  <= !rst && s2_valid && s2_scale;
        level_octave <= s2_octave;
        level_floor  <= s2_floor;
    end

    // Stage 3: five bits below the leading one
    // Only octaves from the floor up are read, so a 5-bit window selected
    // by the octave replaces a full normalising shift.
    logic [4:0]  fraction;
    logic        s3_valid, s3_apply, s3_floor;
    logic [4:0]  s3_octave, s3_fraction;
    logic [5:0]  s3_code;
    logic [7:0]  s3_target;

    always_comb begin
        fraction = 5'd0;
        for (int octave = 6; octave < 24; octave++)
            if (s2_octave == 5'(octave))
                fraction = s2_sum[octave - 1 -: 5];
    end

    always_ff @(posedge clk) begin
        s3_valid    <= !rst && s2_valid;
        s3_apply    <= s2_apply;
        s3_floor    <= s2_floor;
        s3_octave   <= s2_octave;
        s3_fraction <= fraction;
        s3_code     <= s2_code;
        s3_target   <= s2_target;
    end

    // Stage 4: level in 1/16 dB below full scale
    logic               s4_valid, s4_apply, s4_floor;
    logic [10:0]        s4_level;
    logic [5:0]         s4_code;
    logic [7:0]         s4_target;

    always_ff @(posedge clk) begin
        s4_valid  <= !rst && s3_valid;
        s4_apply  <= s3_apply;
        s4_floor  <= s3_floor;
        s4_level  <= octave_table[s3_octave] - 11'(fraction_table[s3_fraction]);
        s4_code   <= s3_code;
        s4_target <= s3_target;
    end

    // Stage 5: error against the target
    logic               s5_valid, s5_apply, s5_floor;
    logic signed [12:0] s5_error;
    logic [5:0]         s5_code;

    always_ff @(posedge clk) begin
        s5_valid <= !rst && s4_valid;
        s5_apply <= s4_apply;
        s5_floor <= s4_floor;
        s5_error <= $signed({2'b00, s4_target, 3'b000}) - $signed({2'b00, s4_level});
        s5_code  <= s4_code;
    end

    // Stage 6: step
    logic signed [8:0] step;
    logic              s6_valid, s6_apply;
    logic signed [8:0] s6_step;
    logic [5:0]        s6_base;

    always_comb begin
        if (s5_floor)
            step = -9'(FLOOR_STEP);
        else if (s5_error > -13'sd16 && s5_error < 13'sd16)
            step = 9'sd0;
        else
            step = 9'((s5_error + 13'sd8) >>> 4);
    end

    always_ff @(posedge clk) begin
        s6_valid <= !rst && s5_valid;
        s6_apply <= s5_apply;
        s6_step  <= step;
        s6_base  <= s5_code;
    end

    // Stage 7: new code within its range
    logic signed [9:0] stepped;
    logic              s7_valid, s7_apply;
    logic [5:0]        s7_code;

    assign stepped = $signed({4'b0000, s6_base}) - 10'(s6_step);

    always_ff @(posedge clk) begin
        s7_valid <= !rst && s6_valid;
        s7_apply <= s6_apply;
        if (stepped < $signed({4'b0000, CODE_MIN}))
            s7_code <= CODE_MIN;
        else if (stepped > $signed({4'b0000, CODE_MAX}))
            s7_code <= CODE_MAX;
        else
            s7_code <= stepped[5:0];
    end

    // -----------------------------------------------------------------------
    // Gain word
    // -----------------------------------------------------------------------

    // A track result is discarded by a restart while it is in the pipeline,
    // because the model discards it at the restart's sample. An acquisition
    // step was decided at its block's last sample and is always loaded.
    logic       in_flight, have_result, announce;
    logic [5:0] result;
    logic       load;
    logic [5:0] load_code;

    always_comb begin
        load      = 1'b0;
        load_code = gain_word;
        if (load_now) begin
            if (!in_auto) begin
                load      = 1'b1;
                load_code = in_gain;
            end else if (have_result) begin
                load      = 1'b1;
                load_code = result;
            end
        end
        if (s7_valid && s7_apply) begin
            load      = 1'b1;
            load_code = s7_code;
        end
        if (!in_locked && !in_auto) begin
            load      = 1'b1;
            load_code = in_gain;
        end
    end

    always_ff @(posedge clk) begin
        gain_strobe <= 1'b0;
        if (load && load_code != gain_word) begin
            gain_word   <= load_code;
            gain_strobe <= 1'b1;
        end
        if (announce) begin
            gain_strobe <= 1'b1;
            announce    <= 1'b0;
        end

        if (block_done)
            in_flight <= block_track;
        if (s7_valid && in_flight) begin
            have_result <= 1'b1;
            result      <= s7_code;
            in_flight   <= 1'b0;
        end
        if (load_now)
            have_result <= 1'b0;
        if (in_restart) begin
            in_flight   <= 1'b0;
            have_result <= 1'b0;
        end

        if (rst) begin
            gain_word   <= 6'h20;
            gain_strobe <= 1'b0;
            announce    <= 1'b1;
            in_flight   <= 1'b0;
            have_result <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // -----------------------------------------------------------------------
    // Early load compare against the direct one
    // -----------------------------------------------------------------------

    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        if (reset_seen && !rst && load_here != (in_index == load_at))
            $error("agc: early load compare differs at sample %0d", in_index);
    end
`endif

endmodule
