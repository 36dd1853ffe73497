// ============================================================================
// capture_tb.sv : bit-level testbench of the ADC capture
// ============================================================================

`timescale 1ns / 1ps

module capture_tb #(
    parameter bit BRIDGE = 1'b0
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk_ref  = 1'b0;
    logic clk_dp   = 1'b0;
    logic clk_host = 1'b0;

    always #(1000.0 / 48.0) clk_ref = ~clk_ref;
    always #(1000.0 / 192.0) clk_dp = ~clk_dp;
    always #(1000.0 / 96.0) clk_host = ~clk_host;

    // ------------------------------------------------------------------------
    // ADC model
    // ------------------------------------------------------------------------

    // One sample is six bit times. The DCO edge sits in the middle of every
    // bit, and the frame clock is high for the first three bits. The DCO
    // also carries the clock path that the default taps match, because the
    // primitive models have none.
    localparam logic [6:0] TAP_DEFAULT = capture_pkg::tap_default(BRIDGE);
    localparam real        CLOCK_PATH  = 0.025 * TAP_DEFAULT;

    real     ppm          = 0.0;
    logic    dco_pin      = 1'b0;
    logic    pattern_on   = 1'b0;
    logic [11:0] pattern  = 12'h999;
    logic [3:0]  flip_lanes = '0;
    int      flip_samples = 0;
    logic    dco_running  = 1'b1;
    int      skip_bits    = 0;
    int      fco_errors   = 0;
    logic    dco          = 1'b0;
    logic    fco          = 1'b0;
    logic [3:0] lane      = '0;
    int      sample_sent  = 0;

    function automatic logic [23:0] sample_value(input int index);
        logic [31:0] mixed;
        mixed = index * 32'h9E3779B1;
        return mixed[31:8] ^ mixed[23:0];
    endfunction

    // Each DCO edge is launched on its own, because Verilator suspends a
    // process for an intra-assignment delay. The path stays below one bit
    // time, since Icarus shares the variables of threads forked in one task.
    task automatic launch_dco(input logic level);
        fork
            begin
                #(CLOCK_PATH) dco = level;
            end
        join_none
    endtask

    always @(dco_pin)
        launch_dco(dco_pin);

    initial begin : adc
        realtime bit_time;
        realtime start;
        longint  bit_count;
        logic [23:0] value;
        int      position;

        bit_count = 0;
        start     = 5.0;
        #(start);
        forever begin
            bit_time = (1000.0 / 576.0) / (1.0 + ppm * 1.0e-6);
            position = 0;
            value    = pattern_on ? {pattern, pattern} : sample_value(sample_sent);
            while (position < 6) begin
                if (skip_bits > 0) begin
                    skip_bits = skip_bits - 1;
                    position  = position + 1;
                    continue;
                end
                fco     = (position < 3);
                if (fco_errors > 0)
                    fco = 1'b0;
                lane[0] = value[23 - 2 * position];
                lane[1] = value[22 - 2 * position];
                lane[2] = value[11 - 2 * position];
                lane[3] = value[10 - 2 * position];
                if (flip_samples > 0)
                    lane = lane ^ flip_lanes;
                #(bit_time / 2.0);
                if (dco_running)
                    dco_pin = ~dco_pin;
                #(bit_time / 2.0);
                position  = position + 1;
                bit_count = bit_count + 1;
            end
            if (fco_errors > 0)
                fco_errors = fco_errors - 1;
            if (flip_samples > 0)
                flip_samples = flip_samples - 1;
            sample_sent = sample_sent + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        eclk_stop  = 1'b0;
    logic        div_reset  = 1'b0;
    logic        rst_rx     = 1'b1;
    logic        rst_branch = 1'b1;
    logic        clk_rx;
    logic        smp_valid;
    logic        smp_disc;
    logic [11:0] smp_i;
    logic [11:0] smp_q;
    logic [9:0]  fill_level;
    logic        fill_alarm;
    logic        loss;
    logic        rst_host   = 1'b1;
    logic [4:0][6:0]  lane_delay = {5{TAP_DEFAULT}};
    logic             lane_check = 1'b0;
    logic [15:0]      frame_errors;
    logic [3:0][15:0] lane_errors;

    capture #(
        .BRANCH      (0),
        .EDGE_BRIDGE (BRIDGE)
    ) dut (
        .dco        (dco),
        .fco        (fco),
        .lane       (lane),
        .clk_ref    (clk_ref),
        .eclk_stop  (eclk_stop),
        .div_reset  (div_reset),
        .rst_rx     (rst_rx),
        .clk_rx     (clk_rx),
        .clk_dp     (clk_dp),
        .rst_branch (rst_branch),
        .smp_valid  (smp_valid),
        .smp_disc   (smp_disc),
        .smp_i      (smp_i),
        .smp_q      (smp_q),
        .fill_level (fill_level),
        .fill_alarm (fill_alarm),
        .loss       (loss),
        .clk_host     (clk_host),
        .rst_host     (rst_host),
        .lane_delay   (lane_delay),
        .test_pattern (pattern),
        .lane_check   (lane_check),
        .frame_errors (frame_errors),
        .lane_errors  (lane_errors)
    );

    // Taps in force, read from the DELAYF models
    function automatic int tap_of(input int index);
        case (index)
            0: return dut.gen_lane[0].delay.taps;
            1: return dut.gen_lane[1].delay.taps;
            2: return dut.gen_lane[2].delay.taps;
            3: return dut.gen_lane[3].delay.taps;
            default: return dut.gen_lane[4].delay.taps;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    // Every sample after a discontinuity must follow its predecessor in the
    // ADC sequence. A flagged sample may jump, and is located by search.
    int  failures      = 0;
    int  expected      = -1;
    int  received      = 0;
    int  disc_count    = 0;
    int  jump_count    = 0;
    int  alarm_cycles  = 0;
    int  loss_rises    = 0;
    logic loss_last    = 1'b1;
    logic checking     = 1'b1;
    logic scan_hold    = 1'b0;

    function automatic int find_sample(input logic [23:0] value, input int near);
        for (int index = near - 4000; index <= near + 64; index++)
            if (index >= 0 && sample_value(index) == value)
                return index;
        return -1;
    endfunction

    always @(posedge clk_dp) begin
        if (fill_alarm)
            alarm_cycles = alarm_cycles + 1;
        if (loss && !loss_last)
            loss_rises = loss_rises + 1;
        loss_last = loss;

        if (smp_valid) begin
            received = received + 1;
            if (scan_hold) begin
                expected = -1;
            end else if (smp_disc) begin
                int found;
                checking   = 1'b1;
                disc_count = disc_count + 1;
                found = find_sample({smp_i, smp_q}, sample_sent);
                if (found < 0) begin
                    $display("FAIL %0t: flagged sample %h is not in the ADC sequence",
                             $realtime, {smp_i, smp_q});
                    failures = failures + 1;
                end
                if (found != expected && expected >= 0)
                    jump_count = jump_count + 1;
                expected = found + 1;
            end else if (expected < 0) begin
                $display("FAIL %0t: first sample carries no discontinuity flag",
                         $realtime);
                failures = failures + 1;
                expected = find_sample({smp_i, smp_q}, sample_sent) + 1;
            end else if (!checking) begin
                expected = expected + 1;
            end else if ({smp_i, smp_q} != sample_value(expected)) begin
                $display("FAIL %0t: sample %h, expected %h (index %0d), no flag",
                         $realtime, {smp_i, smp_q}, sample_value(expected), expected);
                failures = failures + 1;
                expected = find_sample({smp_i, smp_q}, sample_sent) + 1;
            end else begin
                expected = expected + 1;
            end
        end
    end

    // Cell controls after a capture reset, in clk_rx cycles counted from the
    // first cycle out of reset. Each edge reads the cycle that it ends.
    int load_edges      = 0;
    int release_cycle   = -1;
    int load_cycle      = -1;
    int direction_cycle = -1;
    int move_cycle      = -1;
    int reach_cycle     = -1;

    always @(posedge clk_rx) begin
        if (dut.rst_capture) begin
            if (release_cycle >= 0) begin
                load_edges      = 0;
                load_cycle      = -1;
                direction_cycle = -1;
                move_cycle      = -1;
                reach_cycle     = -1;
            end
            release_cycle = -1;
            if (dut.gen_lane[0].delay.LOADN)
                load_edges = load_edges + 1;
        end else begin
            release_cycle = release_cycle + 1;
            if (load_cycle < 0 && dut.gen_lane[0].delay.LOADN)
                load_cycle = release_cycle;
            if (direction_cycle < 0 && dut.gen_lane[1].delay.DIRECTION)
                direction_cycle = release_cycle;
            if (move_cycle < 0 && dut.gen_lane[0].delay.MOVE)
                move_cycle = release_cycle;
            if (reach_cycle < 0 && tap_of(0) == lane_delay[4])
                reach_cycle = release_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    task automatic wait_dp(input int cycles);
        repeat (cycles) @(posedge clk_dp);
    endtask

    task automatic check(input logic condition, input string message);
        if (condition) begin
            $display("pass  %s", message);
        end else begin
            $display("FAIL  %s", message);
            failures = failures + 1;
        end
    endtask

    task automatic restart(input int phase);
        rst_rx     = 1'b1;
        rst_branch = 1'b1;
        wait_dp(40);
        skip_bits = phase;
        wait_dp(8);
        rst_branch = 1'b0;
        rst_rx     = 1'b0;
        expected   = -1;
    endtask

    // Host side of the taps and counts. Index 4 is the frame clock, 0 to 3
    // the data lanes, as in lane_delay.
    function automatic int cell_of(input int index);
        return index == 4 ? 0 : index + 1;
    endfunction

    function automatic logic [15:0] count_of(input int index);
        return index == 4 ? frame_errors : lane_errors[index];
    endfunction

    task automatic move_tap(input int index, input int tap);
        logic [4:0][6:0] delays;
        delays        = lane_delay;
        delays[index] = 7'(tap);
        @(posedge clk_host);
        lane_delay <= delays;
        for (int cycle = 0; cycle < 4000; cycle++) begin
            @(posedge clk_dp);
            if (tap_of(cell_of(index)) == tap)
                break;
        end
    endtask

    // Each tap is held for a dwell and its count taken, as the host does.
    // The centre is the middle of the two error taps that bound the
    // longest error-free run.
    int scan_count [128];

    int eye_first, eye_last;

    task automatic scan_eye(input int index, output int centre, output int edges);
        logic [15:0] count_start;
        int run_first, best_first, best_last;

        move_tap(index, 0);
        wait_dp(200);
        for (int tap = 0; tap < 128; tap++) begin
            count_start = count_of(index);
            move_tap(index, tap);
            wait_dp(150);
            scan_count[tap] = int'(16'(count_of(index) - count_start));
        end

        edges      = 0;
        run_first  = -1;
        best_first = -1;
        best_last  = -1;
        for (int tap = 1; tap < 128; tap++) begin
            if (scan_count[tap] != 0 && scan_count[tap - 1] == 0)
                edges++;
            if (scan_count[tap] == 0 && scan_count[tap - 1] != 0)
                run_first = tap;
            if (scan_count[tap] != 0 && scan_count[tap - 1] == 0 && run_first > 0 &&
                (best_first < 0 || tap - 1 - run_first > best_last - best_first)) begin
                best_first = run_first;
                best_last  = tap - 1;
            end
        end
        centre    = best_first < 0 ? -1 : (best_first + best_last) / 2;
        eye_first = best_first;
        eye_last  = best_last;
    endtask

    int before_disc;
    realtime slip_time;
    int before_received;
    int before_jumps;
    int before_loss;
    int level_low;
    int level_high;
    int lag_high;
    logic [15:0] before_frames;
    logic [3:0][15:0] before_lanes;
    int centre;
    int edges;
    int taps_ok;

    initial begin
        repeat (4) @(posedge clk_host);
        rst_host = 1'b0;

        // Alignment from every bit phase of both the sample and the nibble
        for (int phase = 0; phase < 12; phase++) begin
            restart(phase);
            before_disc     = disc_count;
            before_received = received;
            wait_dp(400);
            check(!loss && received - before_received > 250 &&
                  disc_count - before_disc == 1,
                  $sformatf("phase %0d: aligned, %0d samples, one flag",
                            phase, received - before_received));
        end

        // Steady fill level near half depth
        level_low  = 1023;
        level_high = 0;
        repeat (2000) begin
            @(posedge clk_dp);
            if (fill_level < level_low)  level_low  = fill_level;
            if (fill_level > level_high) level_high = fill_level;
        end
        check(level_low >= 4 && level_high <= 12 && alarm_cycles == 0,
              $sformatf("fill level %0d to %0d with no alarm", level_low,
                        level_high));

        // Pins to smp_valid, against the 0.21 us budget (20 samples)
        lag_high = 0;
        repeat (1000) begin
            @(posedge clk_dp);
            if (smp_valid && sample_sent - expected + 1 > lag_high)
                lag_high = sample_sent - expected + 1;
        end
        check(lag_high * 1000.0 / 96.0 <= 210.0,
              $sformatf("latency at most %0d samples (%0.0f ns)", lag_high,
                        lag_high * 1000.0 / 96.0));

        // Short frame clock fault is tolerated, and counted
        before_disc   = disc_count;
        before_frames = frame_errors;
        fco_errors    = 5;
        wait_dp(300);
        check(!loss && disc_count == before_disc,
              "5 bad frame words: no realignment");
        check(16'(frame_errors - before_frames) == 16'd5,
              $sformatf("5 bad frame words: FRAME_ERRORS counts %0d",
                        16'(frame_errors - before_frames)));

        // Long frame clock fault forces a realignment to a new bit phase
        before_loss = loss_rises;
        fco_errors  = 16;
        fork
            wait (loss_rises > before_loss);
            wait_dp(100);
        join_any
        disable fork;
        check(loss_rises > before_loss, "16 bad frame words: loss");
        skip_bits = 2;
        wait_dp(500);
        check(!loss && disc_count == before_disc + 1,
              "realigned with one flagged sample");

        // Bit slip while aligned: up to eight misaligned words pass before
        // the frame check fires, so the sample check is paused until the
        // next flagged sample.
        before_disc = disc_count;
        before_loss = loss_rises;
        @(posedge clk_dp);
        checking  = 1'b0;
        skip_bits = 1;
        slip_time = $realtime;
        wait (loss_rises > before_loss);
        slip_time = $realtime - slip_time;
        wait_dp(500);
        check(slip_time < 160.0 && !loss && checking &&
              disc_count == before_disc + 1,
              $sformatf("bit slip: loss after %0.1f ns, realigned", slip_time));

        // Capture reset in mid-traffic, with the taps away from their default
        move_tap(4, TAP_DEFAULT + 3);
        move_tap(0, TAP_DEFAULT - 3);
        wait_dp(100);
        before_disc   = disc_count;
        before_loss   = loss_rises;
        before_jumps  = jump_count;
        before_frames = frame_errors;
        rst_rx = 1'b1;
        wait_dp(24);
        check(tap_of(0) == TAP_DEFAULT && tap_of(1) == TAP_DEFAULT,
              "capture reset: LOADN returns the taps to their default");
        rst_rx = 1'b0;
        wait_dp(400);
        check(loss_rises == before_loss + 1 && disc_count == before_disc + 1 &&
              jump_count == before_jumps + 1 && !loss,
              "capture reset: loss, then one flagged sample after the gap");
        check(tap_of(0) == TAP_DEFAULT + 3 && tap_of(1) == TAP_DEFAULT - 3 &&
              16'(frame_errors - before_frames) < 16'd64,
              $sformatf("capture reset: host taps restored, FRAME_ERRORS kept (+%0d)",
                        16'(frame_errors - before_frames)));
        check(load_edges == 2 && load_cycle == 2,
              $sformatf("capture reset: LOADN falls at clk_rx edge %0d, rises in cycle %0d",
                        load_edges, load_cycle));
        check(move_cycle >= 4 && move_cycle % 4 == 0 && direction_cycle == move_cycle - 1 &&
              reach_cycle == move_cycle + 8,
              $sformatf("capture reset: DIRECTION in cycle %0d, MOVE in %0d, FCO 3 taps up in %0d",
                        direction_cycle, move_cycle, reach_cycle));
        move_tap(4, TAP_DEFAULT);
        move_tap(0, TAP_DEFAULT);
        wait_dp(100);

        // DCO pause longer than the stall limit
        before_disc = disc_count;
        before_loss = loss_rises;
        dco_running = 1'b0;
        wait_dp(30);
        check(loss, "DCO stopped for 30 cycles: loss");
        dco_running = 1'b1;
        wait_dp(400);
        check(!loss && disc_count == before_disc + 1,
              "DCO back: one flagged sample");

        // Slow ADC drains the FIFO, then gives bubbles only
        before_loss = loss_rises;
        before_disc = disc_count;
        alarm_cycles = 0;
        ppm = -20000.0;
        wait_dp(3000);
        check(alarm_cycles > 0 && loss_rises == before_loss && disc_count == before_disc,
              $sformatf("ADC 2%% slow: alarm for %0d cycles, %0d losses, bubbles only",
                        alarm_cycles, loss_rises - before_loss));

        // Fast ADC fills it
        before_loss = loss_rises;
        alarm_cycles = 0;
        ppm = 20000.0;
        wait_dp(3000);
        check(alarm_cycles > 0 && loss_rises > before_loss,
              $sformatf("ADC 2%% fast: alarm for %0d cycles, %0d losses",
                        alarm_cycles, loss_rises - before_loss));

        // Back to nominal, clean run
        ppm = 0.0;
        wait_dp(600);
        before_disc = disc_count;
        before_received = received;
        wait_dp(2000);
        check(!loss && disc_count == before_disc &&
              received - before_received > 1900, "nominal again: clean run");

        // Every tap moved by ten inside the eye while samples flow
        before_disc  = disc_count;
        before_loss  = loss_rises;
        before_frames = frame_errors;
        for (int index = 0; index < 5; index++)
            move_tap(index, TAP_DEFAULT - 10);
        for (int index = 0; index < 5; index++)
            move_tap(index, TAP_DEFAULT + 10);
        taps_ok = 1;
        for (int index = 0; index < 5; index++)
            if (tap_of(index) != TAP_DEFAULT + 10)
                taps_ok = 0;
        for (int index = 0; index < 5; index++)
            move_tap(index, TAP_DEFAULT);
        wait_dp(200);
        check(taps_ok == 1 && loss_rises == before_loss && disc_count == before_disc &&
              frame_errors == before_frames,
              "taps moved 10 either way on live lanes: no error, no loss");

        // Frame clock eye. Every edge crossed realigns the words, so the
        // sample check waits for the flagged sample after a reset.
        scan_hold = 1'b1;
        scan_eye(4, centre, edges);
        move_tap(4, centre);
        check(centre >= TAP_DEFAULT - 1 && centre <= TAP_DEFAULT + 1 && edges == 2,
              $sformatf("FCO eye: %0d edges, taps %0d to %0d clean, centre at tap %0d",
                        edges, eye_first, eye_last, centre));
        rst_rx = 1'b1;
        wait_dp(24);
        scan_hold = 1'b0;
        rst_rx = 1'b0;
        wait_dp(400);
        before_disc = disc_count;
        before_received = received;
        wait_dp(1000);
        check(!loss && disc_count == before_disc && received - before_received > 900,
              "FCO at the centre: clean run");

        // Lane check with the test pattern, and a data lane eye
        scan_hold    = 1'b1;
        pattern_on   = 1'b1;
        lane_check   = 1'b1;
        wait_dp(200);
        before_lanes = lane_errors;
        wait_dp(500);
        check(lane_errors == before_lanes, "test pattern: no lane error");
        before_lanes = lane_errors;
        flip_lanes   = 4'b0100;
        flip_samples = 7;
        wait_dp(300);
        check(16'(lane_errors[2] - before_lanes[2]) == 16'd7 &&
              lane_errors[0] == before_lanes[0] && lane_errors[1] == before_lanes[1] &&
              lane_errors[3] == before_lanes[3],
              $sformatf("7 words of lane 2 flipped: LANE_ERRORS counts %0d",
                        16'(lane_errors[2] - before_lanes[2])));
        scan_eye(1, centre, edges);
        move_tap(1, centre);
        check(centre >= TAP_DEFAULT - 1 && centre <= TAP_DEFAULT + 1 && edges == 1 &&
              scan_count[0] != 0 && scan_count[127] != 0,
              $sformatf("lane 1 eye: taps %0d to %0d clean, centre at tap %0d",
                        eye_first, eye_last, centre));
        lane_check = 1'b0;
        pattern_on = 1'b0;
        rst_rx = 1'b1;
        wait_dp(24);
        scan_hold = 1'b0;
        rst_rx = 1'b0;
        wait_dp(400);
        before_disc = disc_count;
        before_received = received;
        wait_dp(1000);
        check(!loss && disc_count == before_disc && received - before_received > 900,
              "lane check off: clean run");

        if (failures == 0)
            $display("capture_tb: PASS");
        else
            $display("capture_tb: FAIL (%0d)", failures);
        $finish;
    end

    initial begin
        #5ms;
        $display("capture_tb: FAIL (time-out)");
        $finish;
    end

endmodule
