// ============================================================================
// tb_top.sv : device-level testbench around module top
// ============================================================================

`timescale 1ps/1fs

`ifndef CAPTURE_RESET
`define CAPTURE_RESET dut.rst_rx
`endif
`ifndef HOST_RESET
`define HOST_RESET dut.rst_host
`endif

module tb_top;

    localparam real REF_HALF_PS = 0.5e12 / 24.0e6;

    // ------------------------------------------------------------------------
    // Device pins
    // ------------------------------------------------------------------------

    logic        clk_ref_24;
    logic        board_reset_n;
    logic [3:0]  adc_dco;
    logic [3:0]  adc_fco;
    logic [15:0] adc_data;
    wire  [3:0]  tx_data;
    wire         tx_clk;
    wire         tx_frame;
    wire  [23:0] gain_word;
    wire  [3:0]  gain_strobe;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    wire         irq_n;

    // Stands in for the board's pull-up, so a released MISO reads 1. Icarus
    // shows the high impedance itself and takes a port variable as the only
    // driver of the net, so it gets no pull-up.
`ifndef ICARUS
    pullup (spi_miso);
`endif

    top dut (
        .clk_ref_24    (clk_ref_24),
        .board_reset_n (board_reset_n),
        .adc_dco       (adc_dco),
        .adc_fco       (adc_fco),
        .adc_data      (adc_data),
        .tx_data       (tx_data),
        .tx_clk        (tx_clk),
        .tx_frame      (tx_frame),
        .gain_word     (gain_word),
        .gain_strobe   (gain_strobe),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .irq_n         (irq_n)
    );

    // ------------------------------------------------------------------------
    // Reference clock and board reset
    // ------------------------------------------------------------------------

    initial begin
        clk_ref_24 = 1'b0;
        forever begin
            #(REF_HALF_PS);
            clk_ref_24 = ~clk_ref_24;
        end
    end

    initial begin
        board_reset_n = 1'b0;
        #(1.0e6);
        board_reset_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // ADC drivers
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 4; b++) begin : g_adc
        logic [3:0] lanes;
        adc_driver #(.BRANCH(b)) u_adc (
            .dco         (adc_dco[b]),
            .fco         (adc_fco[b]),
            .lane        (lanes),
            .gain_word   (gain_word[6 * b +: 6]),
            .gain_strobe (gain_strobe[b]),
            .locked      (dut.gen_branch[b].datapath.unit.locked)
        );
        assign adc_data[4 * b +: 4] = lanes;
    end

    // ------------------------------------------------------------------------
    // Host and forced resets
    // ------------------------------------------------------------------------

    logic [3:0] force_capture;
    logic       force_host;
    logic       host_done;

    host_bfm u_host (
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .force_capture (force_capture),
        .force_host    (force_host),
        .done          (host_done)
    );

    // A reset shorter than an SPI write, or one with no register bit, is
    // forced straight onto the domain's reset net. Icarus cannot force a bit
    // of a variable driven by a port, so an Icarus build (ICARUS defined)
    // runs no scenario that needs one.
`ifndef ICARUS
    for (genvar b = 0; b < 4; b++) begin : g_force
        always @(force_capture[b]) begin
            if (force_capture[b]) force `CAPTURE_RESET[b] = 1'b1;
            else release `CAPTURE_RESET[b];
        end
    end

    always @(force_host) begin
        if (force_host) force `HOST_RESET = 1'b1;
        else release `HOST_RESET;
    end
`else
    always @(force_capture or force_host)
        if (force_capture != '0 || force_host) begin
            $display("TB ERROR forced reset asked of a build without forced resets");
            $finish;
        end
`endif

    // ------------------------------------------------------------------------
    // Output link
    // ------------------------------------------------------------------------

    link_decoder u_link (
        .tx_clk   (tx_clk),
        .tx_frame (tx_frame),
        .tx_data  (tx_data)
    );

    // ------------------------------------------------------------------------
    // Capture taps
    // ------------------------------------------------------------------------

    int capture_fd [4];
    longint captured [4];

    initial begin
        string out_dir;
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        for (int b = 0; b < 4; b++) begin
            capture_fd[b] = $fopen($sformatf("%s/capture%0d.txt", out_dir, b), "w");
            captured[b] = 0;
        end
    end

    // The count is updated nonblocking, so the settings block reads the count
    // before this edge whichever of the two processes runs first.
    always @(posedge dut.clk_dp) begin
        for (int b = 0; b < 4; b++)
            if (dut.smp_valid[b] && capture_fd[b] != 0) begin
                $fwrite(capture_fd[b], "%06h %1h %03h %03h\n",
                        dut.time_now, dut.smp_disc[b], dut.smp_i[b], dut.smp_q[b]);
                captured[b] <= captured[b] + 1;
            end
    end

    // ------------------------------------------------------------------------
    // Loss events and timestamp restarts, for the snapshot checks
    // ------------------------------------------------------------------------

    // A datapath reset restarts the timestamps, so each release is logged
    // with its time, which tells the epochs of the capture taps apart
    int   loss_fd;
    int   epoch_fd;
    logic rst_dp_seen;

    initial begin
        string out_dir;
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        loss_fd  = $fopen($sformatf("%s/loss.txt", out_dir), "w");
        epoch_fd = $fopen($sformatf("%s/epochs.txt", out_dir), "w");
        rst_dp_seen = 1'b0;
    end

    always @(posedge dut.clk_dp) begin
        for (int b = 0; b < 4; b++)
            if (dut.loss_event[b] && loss_fd != 0)
                $fwrite(loss_fd, "%06h %0d\n", dut.time_now, b);
        if (rst_dp_seen && !dut.rst_dp && epoch_fd != 0)
            $fwrite(epoch_fd, "%0d\n", longint'($realtime));
        rst_dp_seen = dut.rst_dp;
    end

    // ------------------------------------------------------------------------
    // Settings, gain, windows and I/Q settings of each branch
    // ------------------------------------------------------------------------

    int settings_fd [4];
    int gain_fd     [4];
    int windows_fd  [4];
    int iq_fd       [4];

    initial begin
        string out_dir;
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        for (int b = 0; b < 4; b++) begin
            settings_fd[b] = $fopen($sformatf("%s/settings%0d.txt", out_dir, b), "w");
            gain_fd[b]     = $fopen($sformatf("%s/gain%0d.txt", out_dir, b), "w");
            windows_fd[b]  = $fopen($sformatf("%s/windows%0d.txt", out_dir, b), "w");
            iq_fd[b]       = $fopen($sformatf("%s/iq%0d.txt", out_dir, b), "w");
        end
    end

    // Each file logs the releases from reset and the changes after the first
    // release, with the position of the change in the sample stream.
    //
    // A setting reaches the timing unit on a clk_dp cycle, not with a sample,
    // so a settings change names the last sample handled before that cycle
    // and whether samples were handled in it and in the next one. Its release
    // line names the next capture line instead. A gain change names the last
    // sample handled. A front end takes cfg_iq_freeze and cfg_iq_zero for the
    // sample that enters in the same cycle, so an I/Q change names the number
    // of samples accepted since the release before that cycle.
    for (genvar b = 0; b < 4; b++) begin : g_record
        wire        in_reset = dut.rst_datapath[b];
        wire        handled  = dut.gen_branch[b].datapath.unit.s_valid;
        wire [23:0] sample   = dut.gen_branch[b].datapath.unit.s_time;
        wire [20:0] setting  = {dut.gen_branch[b].datapath.cfg_agc_auto,
                                dut.gen_branch[b].datapath.cfg_agc_target,
                                dut.cfg_guard64, dut.cfg_early, dut.cfg_enable[b],
                                dut.cfg_gain[b], dut.capture_loss[b]};
        wire [5:0]  code     = dut.gen_branch[b].datapath.gain_word;
        wire [1:0]  iq       = {dut.cfg_iq_freeze[b], dut.cfg_iq_zero[b]};

        logic        started;
        logic        was_reset;
        logic        seen;
        logic        pending;
        logic [23:0] last;
        logic [20:0] held_setting;
        logic [5:0]  held_code;
        logic [1:0]  held_iq;
        longint      accepted;
        string       head, tail, last_text;

        function automatic string fields(input logic [20:0] value);
            return $sformatf("%1d %1d %1d %02h %1d %1d %02h", value[11], value[10:8], value[7],
                             value[6:1], value[0], value[20], value[19:12]);
        endfunction

        // A netlist's reset nets start low for a few cycles before the
        // board reset reaches them, so changes count from the first release
        initial begin
            started   = 1'b0;
            was_reset = 1'b0;
            seen      = 1'b0;
            pending   = 1'b0;
            accepted  = 0;
        end

        always @(posedge dut.clk_dp) begin
            if (seen) last_text = $sformatf("%06h", last);
            else last_text = "------";

            // Settings change of the cycle before
            if (pending) begin
                $fwrite(settings_fd[b], "%s %1d %s\n", head, handled, tail);
                pending = 1'b0;
            end

            // Release from reset, or a change after it
            if (was_reset && !in_reset) begin
                started = 1'b1;
                $fwrite(settings_fd[b], "R %0d %s\n", captured[b], fields(held_setting));
                $fwrite(gain_fd[b], "R %0d 0 %02h\n", longint'($realtime), code);
                $fwrite(iq_fd[b], "R %1d %1d\n", iq[1], iq[0]);
            end else if (started && !in_reset) begin
                if (code != held_code)
                    $fwrite(gain_fd[b], "G %0d %s %02h\n", longint'($realtime), last_text, code);
                if (iq != held_iq)
                    $fwrite(iq_fd[b], "C %0d %1d %1d\n", accepted, iq[1], iq[0]);
            end

            // A settings change is logged in the release cycle too
            if (started && !in_reset && setting != held_setting) begin
                head = $sformatf("S %s %1d", last_text, handled);
                tail = fields(setting);
                pending = 1'b1;
            end

            // Window starts
            if (dut.gen_branch[b].datapath.unit.desc_push && windows_fd[b] != 0)
                $fwrite(windows_fd[b], "%0d %06h %1d\n", longint'($realtime),
                        dut.gen_branch[b].datapath.unit.desc_time,
                        dut.gen_branch[b].datapath.unit.desc_track);

            // Position in the sample stream
            if (in_reset) begin
                seen     = 1'b0;
                accepted = 0;
            end else begin
                if (handled) begin
                    seen = 1'b1;
                    last = sample;
                end
                if (dut.smp_valid[b])
                    accepted++;
            end
            was_reset    = in_reset;
            held_setting = setting;
            held_code    = code;
            held_iq      = iq;
        end
    end

    // ------------------------------------------------------------------------
    // Record gaps at the combiner
    // ------------------------------------------------------------------------

    // The gap between two records that a branch offers to its combiner FIFO
    // is counted in clk_cmb edges, from the start record to the end record.
    // A symbol that ends in an abort record, or that a branch reset cuts
    // short, is left out because its branch is leaving. Combiner
    // specification, section 7.4, derives the limit from the hold limit.
    localparam int GAP_LIMIT = 16;

    localparam logic [1:0] RECORD_START = 2'd1;
    localparam logic [1:0] RECORD_END   = 2'd2;
    localparam logic [1:0] RECORD_ABORT = 2'd3;

    // Updated nonblocking, so a clk_dp edge at the same time reads the
    // count before the clk_cmb edge, as the pointer synchroniser does
    longint cmb_cycles = 0;
    int     gap_errors = 0;
    int     gap_longest [4];
    int     gap_symbols [4];

    always @(posedge dut.clk_cmb)
        cmb_cycles <= cmb_cycles + 1;

    for (genvar b = 0; b < 4; b++) begin : g_gaps
        wire       offered = dut.rec_valid[b];
        wire [1:0] kind    = dut.rec_data[b][71:70];

        logic   open_symbol = 1'b0;
        longint previous;
        int     records;
        int     symbol_longest;
        int     symbol_after;

        initial begin
            gap_longest[b] = 0;
            gap_symbols[b] = 0;
        end

        always @(posedge dut.clk_dp) begin
            if (dut.rst_datapath[b])
                open_symbol = 1'b0;
            else if (offered) begin
                if (open_symbol && cmb_cycles - previous > longint'(symbol_longest)) begin
                    symbol_longest = int'(cmb_cycles - previous);
                    symbol_after   = records - 1;
                end
                records++;
                previous = cmb_cycles;

                if (kind == RECORD_START) begin
                    open_symbol    = 1'b1;
                    records        = 1;
                    symbol_longest = 0;
                    symbol_after   = 0;
                end else if (kind == RECORD_ABORT) begin
                    open_symbol = 1'b0;
                end else if (kind == RECORD_END && open_symbol) begin
                    open_symbol = 1'b0;
                    gap_symbols[b]++;
                    if (symbol_longest > gap_longest[b])
                        gap_longest[b] = symbol_longest;
                    if (symbol_longest >= GAP_LIMIT) begin
                        if (gap_errors < 8)
                            $display("TB ERROR record gap of %0d clk_cmb cycles on branch %0d after record %0d (start 0) of the symbol ending at %0t",
                                     symbol_longest, b, symbol_after, $time);
                        gap_errors++;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gain pin timing
    // ------------------------------------------------------------------------

    // The word must settle a cycle before its strobe rises and hold until a
    // cycle after it falls, and the strobe must last two cycles
    int gain_pin_errors = 0;

    // A branch reset loads code 20 hex without regard to the strobe, which
    // interface section 1.1 allows, so that change is not counted while the
    // reset lasts or in the three cycles after it
    for (genvar b = 0; b < 4; b++) begin : g_gain_pins
        wire [5:0] word     = gain_word[6 * b +: 6];
        wire       strobe   = gain_strobe[b];
        wire       in_reset = dut.rst_datapath[b];
        logic [5:0] last_word;
        logic       last_strobe = 1'b0;
        int         high_cycles = 0;
        int         since_reset = 0;

        always @(posedge dut.clk_dp) begin
            if (in_reset)
                since_reset = 0;
            else if (since_reset < 4)
                since_reset++;

            if (word != last_word && (strobe || last_strobe) &&
                !(word == 6'h20 && since_reset < 4)) begin
                if (gain_pin_errors < 8)
                    $display("TB ERROR gain pins %0d: word %02h changed beside its strobe at %0t", b, word, $time);
                gain_pin_errors++;
            end

            if (strobe)
                high_cycles++;
            else begin
                if (last_strobe && high_cycles < 2) begin
                    if (gain_pin_errors < 8)
                        $display("TB ERROR gain pins %0d: strobe of %0d cycle at %0t", b, high_cycles, $time);
                    gain_pin_errors++;
                end
                high_cycles = 0;
            end

            last_word   = word;
            last_strobe = strobe;
        end
    end

    // ------------------------------------------------------------------------
    // Estimator field limits
    // ------------------------------------------------------------------------

    // No field of a pilot record may sit at its limit. A data record that is
    // not erased may hold a z part at its limit only when its carrier lies
    // outside the 64-QAM constellation, whose corner part is 7/8 of the
    // pilot's, so a z part at its limit is counted when 7 w reaches 8 times
    // that limit. Its w may never sit at the limit.
    //
    // Two kinds of symbol are left out, because their input is not held at
    // the AGC target. A symbol followed by a gain change at one of the next
    // two symbols of its branch was read off the target by the AGC, whose
    // block lies in the first 512 samples of a window, so a level change
    // after that block moves the code only at the window after next. A
    // symbol whose pilots failed the quality test (start record bit 31) is
    // left out when its branch leaves track within the next three symbols,
    // as after a camera restart that misplaces the window, because its pilot
    // bins then hold data. A strong branch whose pilots fail on saturation
    // stays in track, so its symbols are still counted.
    localparam logic [17:0] Z_TOP    = 18'h1FFFF;
    localparam logic [17:0] Z_BOTTOM = 18'h20000;
    localparam logic [17:0] W_TOP    = 18'h3FFFF;

    int field_errors  = 0;
    int field_records = 0;
    int field_excused = 0;
    int field_pending [4];

    for (genvar b = 0; b < 4; b++) begin : g_fields
        wire        valid = dut.rec_valid[b];
        wire [71:0] word  = dut.rec_data[b];
        wire [17:0] z_re  = word[58:41];
        wire [17:0] z_im  = word[40:23];
        wire [17:0] w     = word[22:5];
        wire        z_limit = z_re == Z_TOP || z_re == Z_BOTTOM || z_im == Z_TOP || z_im == Z_BOTTOM;
        wire        corner  = 7 * 21'(w) >= 8 * 21'(Z_TOP);

        // symbols 0 (current), 1 and 2 back
        logic [5:0] code [3];
        logic       fail [3];
        int         hits [3];
        string      first [3];

        // failing symbols that wait for the branch to leave track
        int         symbol_count;
        int         waiting_hits;
        int         waiting_until;
        string      waiting_first;

        initial begin
            for (int k = 0; k < 3; k++) begin
                code[k]  = 6'h20;
                fail[k]  = 1'b0;
                hits[k]  = 0;
                first[k] = "";
            end
            symbol_count     = 0;
            waiting_hits     = 0;
            waiting_until    = 0;
            waiting_first    = "";
            field_pending[b] = 0;
        end

        always @(posedge dut.clk_dp) begin
            if (dut.loss_event[b]) begin
                field_excused += waiting_hits;
                waiting_hits = 0;
                for (int k = 0; k < 3; k++)
                    if (fail[k]) begin
                        field_excused += hits[k];
                        hits[k] = 0;
                    end
            end

            if (valid && word[71:70] == 2'd1) begin
                symbol_count++;
                if (waiting_hits != 0 && symbol_count > waiting_until) begin
                    if (field_errors < 8)
                        $display("%s", waiting_first);
                    field_errors += waiting_hits;
                    waiting_hits = 0;
                end
                if (hits[2] != 0) begin
                    if (code[1] != code[2] || word[45:40] != code[2])
                        field_excused += hits[2];
                    else if (fail[2]) begin
                        if (waiting_hits == 0)
                            waiting_first = first[2];
                        waiting_hits += hits[2];
                        waiting_until = symbol_count + 1;
                    end
                    else begin
                        if (field_errors < 8)
                            $display("%s", first[2]);
                        field_errors += hits[2];
                    end
                end
                for (int k = 2; k > 0; k--) begin
                    code[k]  = code[k-1];
                    fail[k]  = fail[k-1];
                    hits[k]  = hits[k-1];
                    first[k] = first[k-1];
                end
                code[0]  = word[45:40];
                fail[0]  = word[31];
                hits[0]  = 0;
                first[0] = "";
            end

            if (valid && word[71:70] == 2'd0) begin
                field_records++;
                if (w == W_TOP || z_limit && (word[69] || corner)) begin
                    if (hits[0] == 0)
                        first[0] = $sformatf("TB ERROR estimator %0d: %s bin %0d at its field limit (z %0d %0d, w %0d) at %0t",
                                             b, word[69] ? "pilot" : "data carrier", word[68:59],
                                             $signed(z_re), $signed(z_im), w, $time);
                    hits[0]++;
                end
            end

            // The last symbols are judged on what follows them when the run
            // ends.
            field_pending[b] = waiting_hits
                             + (hits[2] != 0 && code[1] == code[2] && code[0] == code[2] ? hits[2] : 0)
                             + (hits[1] != 0 && code[0] == code[1] ? hits[1] : 0)
                             + hits[0];
        end
    end

    // ------------------------------------------------------------------------
    // Framer FIFO high-water mark
    // ------------------------------------------------------------------------

    // The write-side level is sampled on clk_cmb and each new peak is logged
    // with its time. The level is skipped while either FIFO reset holds the
    // pointers, because the read pointer then jumps to zero ahead of the
    // write pointer. The synthesised netlist keeps no such names, so a
    // netlist build defines NO_FRAMER_MONITOR and writes no fifo.txt.
`ifndef NO_FRAMER_MONITOR
    int fifo_fd;
    int fifo_peak;

    initial begin
        string out_dir;
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        fifo_fd   = $fopen($sformatf("%s/fifo.txt", out_dir), "w");
        fifo_peak = 0;
        if (fifo_fd != 0)
            $fwrite(fifo_fd, "depth %0d\n", 1 << ($bits(dut.framer.u_fifo.wlevel) - 1));
    end

    always @(posedge dut.clk_cmb) begin
        if (!dut.framer.u_fifo.whold && int'(dut.framer.u_fifo.wlevel) > fifo_peak) begin
            fifo_peak <= int'(dut.framer.u_fifo.wlevel);
            if (fifo_fd != 0)
                $fwrite(fifo_fd, "peak %0d %0d\n", longint'($realtime), dut.framer.u_fifo.wlevel);
        end
    end
`endif

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    initial begin
        int errors;
        int longest_gap;
        int measured;
        wait (host_done);
        errors = u_host.errors + u_link.errors
               + g_adc[0].u_adc.errors + g_adc[1].u_adc.errors
               + g_adc[2].u_adc.errors + g_adc[3].u_adc.errors
               + gain_pin_errors + gap_errors + field_errors;
        longest_gap = 0;
        measured    = 0;
        for (int b = 0; b < 4; b++) begin
            if (gap_longest[b] > longest_gap)
                longest_gap = gap_longest[b];
            measured += gap_symbols[b];
        end
        if (measured == 0) begin
            $display("TB ERROR no branch symbol ran from start to end record, so no record gap was measured");
            errors++;
        end
        for (int b = 0; b < 4; b++)
            if (field_pending[b] != 0) begin
                $display("TB ERROR estimator %0d: %0d records at a field limit in the last symbols", b, field_pending[b]);
                errors += field_pending[b];
            end
        for (int b = 0; b < 4; b++) begin
            if (capture_fd[b] == 0) begin
                $display("TB ERROR capture%0d.txt could not be written", b);
                errors++;
            end
            else $fclose(capture_fd[b]);
            if (settings_fd[b] == 0) begin
                $display("TB ERROR settings%0d.txt could not be written", b);
                errors++;
            end
            else $fclose(settings_fd[b]);
            if (gain_fd[b] == 0) begin
                $display("TB ERROR gain%0d.txt could not be written", b);
                errors++;
            end
            else $fclose(gain_fd[b]);
            if (windows_fd[b] == 0) begin
                $display("TB ERROR windows%0d.txt could not be written", b);
                errors++;
            end
            else $fclose(windows_fd[b]);
            if (iq_fd[b] == 0) begin
                $display("TB ERROR iq%0d.txt could not be written", b);
                errors++;
            end
            else $fclose(iq_fd[b]);
        end
`ifndef NO_FRAMER_MONITOR
        if (fifo_fd == 0) begin
            $display("TB ERROR fifo.txt could not be written");
            errors++;
        end
        else $fclose(fifo_fd);
`endif
        if (loss_fd == 0 || epoch_fd == 0) begin
            $display("TB ERROR loss.txt or epochs.txt could not be written");
            errors++;
        end
        else begin
            $fclose(loss_fd);
            $fclose(epoch_fd);
        end
        $display("TB SUMMARY words=%0d captured=%0d,%0d,%0d,%0d emitted=%0d,%0d,%0d,%0d",
                 u_link.words, captured[0], captured[1], captured[2], captured[3],
                 g_adc[0].u_adc.emitted, g_adc[1].u_adc.emitted,
                 g_adc[2].u_adc.emitted, g_adc[3].u_adc.emitted);
        $display("TB GAPS longest=%0d limit=%0d branches=%0d,%0d,%0d,%0d symbols=%0d,%0d,%0d,%0d",
                 longest_gap, GAP_LIMIT, gap_longest[0], gap_longest[1], gap_longest[2],
                 gap_longest[3], gap_symbols[0], gap_symbols[1], gap_symbols[2], gap_symbols[3]);
        $display("TB FIELDS records=%0d excused=%0d", field_records, field_excused);
        $display("TB PINS gain_word=%06h gain_strobe=%1h irq_n=%0d", gain_word, gain_strobe, irq_n);
        $display("TB DONE errors=%0d", errors);
        $finish;
    end

endmodule
