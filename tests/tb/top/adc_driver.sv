// ============================================================================
// adc_driver.sv : bit-level ADC lane, DCO and FCO driver
// ============================================================================

`timescale 1ps/1fs

module adc_driver #(
    parameter int BRANCH = 0
) (
    output logic       dco,
    output logic       fco,
    output logic [3:0] lane,
    input  wire  [5:0] gain_word,
    input  wire        gain_strobe,
    input  wire        locked
);

    localparam real NOMINAL_BIT_PS = 1.0e12 / 576.0e6;
    localparam int  MAX_WINDOWS    = 16;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    real   ppm, phase_ps, wander_ps, wander_period_ps, lead_ps;
    real   pause_start [MAX_WINDOWS];
    real   pause_end   [MAX_WINDOWS];
    real   error_start [MAX_WINDOWS];
    real   error_end   [MAX_WINDOWS];
    real   pattern_start [MAX_WINDOWS];
    real   pattern_end   [MAX_WINDOWS];
    logic [11:0] pattern_code [MAX_WINDOWS];
    real   clock_path_ps;
    int    pauses, lane_errors, patterns;
    int    errors;
    longint emitted;

    task automatic read_config(input string path);
        int    fd, fields;
        string key;
        real   value [5];

        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("TB ERROR adc%0d: cannot open %s", BRANCH, path);
            errors++;
            return;
        end
        while (!$feof(fd)) begin
            fields = $fscanf(fd, "%s %f %f %f %f %f\n", key, value[0], value[1], value[2], value[3], value[4]);
            if (fields <= 0) break;
            if (fields != 6) begin
                $display("TB ERROR adc%0d: bad line in %s near key %s", BRANCH, path, key);
                errors++;
                break;
            end
            if (key == "lead") lead_ps = value[0];
            else if (key == "adc" && int'(value[0]) == BRANCH) begin
                ppm              = value[1];
                phase_ps         = value[2];
                wander_ps        = value[3];
                wander_period_ps = value[4];
            end
            else if (key == "pause" && int'(value[0]) == BRANCH && pauses < MAX_WINDOWS) begin
                pause_start[pauses] = value[1];
                pause_end[pauses]   = value[1] + value[2];
                pauses++;
            end
            else if (key == "lane_error" && int'(value[0]) == BRANCH && lane_errors < MAX_WINDOWS) begin
                error_start[lane_errors] = value[1];
                error_end[lane_errors]   = value[1] + value[2];
                lane_errors++;
            end
            else if (key == "analogue" && int'(value[0]) == BRANCH) begin
                analogue    = 1'b1;
                dc_i        = value[1];
                dc_q        = value[2];
                settling_ps = value[3];
                pipeline    = value[4];
            end
            else if (key == "early") early = longint'(value[0]);
            else if (key == "clock_path" && int'(value[0]) == BRANCH)
                clock_path_ps = value[1];
            else if (key == "pattern" && int'(value[0]) == BRANCH && patterns < MAX_WINDOWS) begin
                pattern_start[patterns] = value[1];
                pattern_end[patterns]   = value[1] + value[2];
                pattern_code[patterns]  = 12'(int'(value[3]));
                patterns++;
            end
        end
        $fclose(fd);
    endtask

    // ------------------------------------------------------------------------
    // Gain loop
    // ------------------------------------------------------------------------

    // The gain stage takes the word with its strobe and moves linearly in dB
    // over the settling time. A sample is taken by the ADC a pipeline delay
    // before its word ends at the pins. The stage and ADC figures are the
    // specification's assumed board figures, given in tb.cfg.
    localparam int HISTORY = 16;
    localparam int SYMBOLS = 4096;

    bit     analogue;
    real    dc_i, dc_q, settling_ps, pipeline;
    longint early;
    real    change_time   [HISTORY];
    int     change_code   [HISTORY];
    int     change_before [HISTORY];
    bit     change_locked [HISTORY];
    int     changes;
    longint symbol_start  [SYMBOLS];
    longint symbol_guard  [SYMBOLS];
    int     symbols;

    always @(posedge gain_strobe) begin
        #1;
        change_time[changes % HISTORY]   = $realtime;
        change_code[changes % HISTORY]   = int'(gain_word);
        change_before[changes % HISTORY] = changes > 0 ? change_code[(changes - 1) % HISTORY] : 32;
        change_locked[changes % HISTORY] = locked;
        changes++;
    end

    task automatic read_symbols(input string path);
        int fd, fields;
        longint start;
        longint guard;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("TB ERROR adc%0d: cannot open %s", BRANCH, path);
            errors++;
            return;
        end
        while (!$feof(fd) && symbols < SYMBOLS) begin
            fields = $fscanf(fd, "%d %d\n", start, guard);
            if (fields != 2) break;
            symbol_start[symbols] = start;
            symbol_guard[symbols] = guard;
            symbols++;
        end
        $fclose(fd);
    endtask

    // Gain in dB against code 32 at an ADC sampling instant
    function automatic real gain_db(input real instant, input longint index);
        real level;
        level = 0.0;
        for (int k = (changes > HISTORY ? changes - HISTORY : 0); k < changes; k++) begin
            real since;
            since = instant - change_time[k % HISTORY];
            if (since < 0.0) break;
            if (since >= settling_ps)
                level = real'(change_code[k % HISTORY] - 32);
            else begin
                level = real'(change_before[k % HISTORY] - 32) +
                        real'(change_code[k % HISTORY] - change_before[k % HISTORY]) * since / settling_ps;
                if (change_locked[k % HISTORY] && !in_guard(index)) begin
                    $display("TB ERROR adc%0d: gain step to %0d issued while locked reaches sample %0d inside a window",
                             BRANCH, change_code[k % HISTORY], index);
                    errors++;
                end
            end
        end
        return level;
    endfunction

    // A step may reach a sample from E - 1 before a symbol's first guard
    // sample to E + 2 before its window, so one sample of timing error is
    // allowed on either side. Outside the symbols sent there is no window.
    function automatic bit in_guard(input longint index);
        if (symbols == 0 || index < symbol_start[0] ||
            index >= symbol_start[symbols - 1] + 1024 + symbol_guard[symbols - 1])
            return 1'b1;
        for (int k = 0; k < symbols; k++)
            if (index >= symbol_start[k] - early + 1 &&
                index <= symbol_start[k] + symbol_guard[k] - early - 2)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [11:0] quantise(input real value);
        real rounded;
        rounded = $floor(value + 0.5);
        if (rounded > 2047.0) rounded = 2047.0;
        if (rounded < -2048.0) rounded = -2048.0;
        return 12'(int'(rounded));
    endfunction

    // ------------------------------------------------------------------------
    // Edge timing
    // ------------------------------------------------------------------------

    real bit_ps;

    function automatic real edge_time(input real bit_index);
        real nominal;
        nominal = bit_index * bit_ps;
        if (wander_ps != 0.0 && wander_period_ps > 0.0)
            return phase_ps + nominal + wander_ps * $sin(2.0 * 3.14159265358979 * nominal / wander_period_ps);
        return phase_ps + nominal;
    endfunction

    function automatic bit in_pause(input real t);
        for (int k = 0; k < pauses; k++)
            if (t >= pause_start[k] && t < pause_end[k]) return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit in_lane_error(input real t);
        for (int k = 0; k < lane_errors; k++)
            if (t >= error_start[k] && t < error_end[k]) return 1'b1;
        return 1'b0;
    endfunction

    // The ADC's own test pattern replaces its conversions inside a window
    function automatic int pattern_window(input real t);
        for (int k = 0; k < patterns; k++)
            if (t >= pattern_start[k] && t < pattern_end[k]) return k;
        return -1;
    endfunction

    task automatic wait_until(input real t);
        if (t > $realtime) #(t - $realtime);
    endtask

    // The primitive models have no clock insertion delay, so the DCO
    // carries the clock path that the default taps match. Each edge is
    // launched on its own, because Verilator suspends a process for an
    // intra-assignment delay. The path must stay below one bit time, since
    // Icarus shares the variables of threads forked in one task.
    logic dco_pin;

    task automatic launch_dco(input logic level, input real delay);
        fork
            begin
                #(delay) dco = level;
            end
        join_none
    endtask

    always @(dco_pin)
        launch_dco(dco_pin, clock_path_ps);

    // ------------------------------------------------------------------------
    // Sample stream
    // ------------------------------------------------------------------------

    int hex_fd, times_fd;

    initial begin
        string  case_dir, out_dir, config_path;
        int     fields;
        logic [11:0] code_i, code_q;
        real    value_i, value_q, scale;
        longint lead_samples, sample, index;
        real    start;
        bit     have_stimulus, stimulus_sample, paused, corrupt;
        int     window;

        dco = 1'b0;
        dco_pin = 1'b0;
        fco = 1'b0;
        lane = '0;
        errors = 0;
        emitted = 0;
        pauses = 0;
        lane_errors = 0;
        patterns = 0;
        clock_path_ps = 0.0;
        ppm = 0.0;
        phase_ps = 0.0;
        wander_ps = 0.0;
        wander_period_ps = 0.0;
        lead_ps = 0.0;
        analogue = 1'b0;
        changes = 0;
        symbols = 0;
        early = 4;
        settling_ps = 0.0;
        pipeline = 0.0;

        if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        if (!$value$plusargs("cfg=%s", config_path)) config_path = "tb.cfg";
        read_config(config_path);

        if (analogue) begin
            hex_fd = $fopen($sformatf("%s/adc%0d.ana", case_dir, BRANCH), "r");
            read_symbols($sformatf("%s/adc%0d_symbols.txt", case_dir, BRANCH));
        end else
            hex_fd = $fopen($sformatf("%s/adc%0d.hex", case_dir, BRANCH), "r");
        if (hex_fd == 0) begin
            $display("TB ERROR adc%0d: cannot open the samples of adc%0d in %s", BRANCH, BRANCH, case_dir);
            errors++;
        end
        times_fd = $fopen($sformatf("%s/adc%0d_times.txt", out_dir, BRANCH), "w");
        if (times_fd == 0) begin
            $display("TB ERROR adc%0d: cannot write to %s", BRANCH, out_dir);
            errors++;
        end

        bit_ps = NOMINAL_BIT_PS / (1.0 + ppm * 1.0e-6);
        lead_samples = longint'(lead_ps / (6.0 * NOMINAL_BIT_PS));
        have_stimulus = (hex_fd != 0);
        index = 0;

        // Idle codes run ahead of the stimulus and after it, so the DCO never
        // stops unless an event stops it.
        sample = 0;
        forever begin
            code_i = '0;
            code_q = '0;
            stimulus_sample = 1'b0;
            if (sample >= lead_samples && have_stimulus) begin
                if (analogue) begin
                    fields = $fscanf(hex_fd, "%f %f\n", value_i, value_q);
                    if (fields == 2) begin
                        scale  = 10.0 ** (gain_db(edge_time(real'(sample * 6)) - (pipeline - 1.0) * 6.0 * bit_ps,
                                                  index) / 20.0);
                        code_i = quantise(value_i * scale + dc_i);
                        code_q = quantise(value_q * scale + dc_q);
                    end
                end else
                    fields = $fscanf(hex_fd, "%h %h\n", code_i, code_q);
                if (fields == 2) stimulus_sample = 1'b1;
                else begin
                    if (!$feof(hex_fd)) begin
                        $display("TB ERROR adc%0d: unparsed line %0d of adc%0d.hex", BRANCH, index, BRANCH);
                        errors++;
                    end
                    have_stimulus = 1'b0;
                    code_i = '0;
                    code_q = '0;
                end
            end

            start   = edge_time(real'(sample * 6));
            paused  = in_pause(start);
            corrupt = in_lane_error(start);
            window  = pattern_window(start);
            if (window >= 0) begin
                code_i = pattern_code[window];
                code_q = pattern_code[window];
            end

            // Six bits per sample
            for (int j = 0; j < 6; j++) begin
                wait_until(edge_time(real'(sample * 6 + longint'(j))));
                if (!paused) begin
                    lane[0] = code_i[11 - 2 * j] ^ corrupt;
                    lane[1] = code_i[10 - 2 * j] ^ corrupt;
                    lane[2] = code_q[11 - 2 * j] ^ corrupt;
                    lane[3] = code_q[10 - 2 * j] ^ corrupt;
                    fco     = (j < 3) ^ corrupt;
                end
                wait_until(edge_time(real'(sample * 6 + longint'(j)) + 0.5));
                if (!paused) dco_pin = (j % 2 == 0);
            end

            // A paused sample never left the pins, so it gets no time
            if (stimulus_sample) begin
                if (!paused) begin
                    if (times_fd != 0)
                        $fwrite(times_fd, "%0d %0d\n", index, longint'(edge_time(real'(sample * 6 + 6))));
                    emitted++;
                end
                index++;
            end
            sample++;
        end
    end

    final begin
        if (hex_fd != 0) $fclose(hex_fd);
        if (times_fd != 0) $fclose(times_fd);
    end

endmodule
