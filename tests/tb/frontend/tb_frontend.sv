// ===========================================================================
// tb_frontend.sv : front end against model files
// ===========================================================================

module tb_frontend;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               in_valid = 1'b0;
    logic               in_disc = 1'b0;
    logic [11:0]        in_i = '0, in_q = '0;
    logic [23:0]        in_time = '0;
    logic               freeze = 1'b0, zero = 1'b0;
    logic               load = 1'b0, lock = 1'b0, guard64 = 1'b0;
    logic [23:0]        word = '0;
    logic [15:0]        at = '0;

    logic               out_valid, out_disc;
    logic signed [15:0] out_i, out_q;
    logic [23:0]        out_time, freq_word;
    logic [15:0]        out_index, next_index;
    logic signed [15:0] iq_gain, iq_phase, dc_i, dc_q;

    always #5 clk = ~clk;

    frontend front (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (in_valid),
        .in_disc       (in_disc),
        .in_i          (in_i),
        .in_q          (in_q),
        .in_time       (in_time),
        .freq_load     (load),
        .freq_next     (word),
        .freq_at       (at),
        .freq_lock     (lock),
        .freq_guard64  (guard64),
        .cfg_iq_freeze (freeze),
        .cfg_iq_zero   (zero),
        .out_valid     (out_valid),
        .out_disc      (out_disc),
        .out_i         (out_i),
        .out_q         (out_q),
        .out_time      (out_time),
        .out_index     (out_index),
        .freq_word     (freq_word),
        .next_index    (next_index),
        .iq_gain       (iq_gain),
        .iq_phase      (iq_phase),
        .dc_i          (dc_i),
        .dc_q          (dc_q)
    );

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    // input.txt holds one sample a line: freeze, zero, I and Q codes in hex,
    // then an NCO request made as the sample enters: load, word and sample
    // in hex, lock and guard64
    int    input_file, output_file, term_file, final_file;
    int    busy, seed, count;
    string folder;

    initial begin
        int          fields, f, z, l, k, g;
        logic [11:0] code_i, code_q;
        logic [23:0] w;
        logic [15:0] a;

        if (!$value$plusargs("dir=%s", folder)) folder = ".";
        if (!$value$plusargs("busy=%d", busy)) busy = 80;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        input_file  = $fopen({folder, "/input.txt"}, "r");
        output_file = $fopen({folder, "/rtl_fe.txt"}, "w");
        term_file   = $fopen({folder, "/rtl_terms.txt"}, "w");
        if (input_file == 0 || output_file == 0 || term_file == 0) begin
            $display("TB ERROR files could not be opened in %s", folder);
            $finish;
        end

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        count = 0;
        while (!$feof(input_file)) begin
            fields = $fscanf(input_file, "%d %d %h %h %d %h %h %d %d\n",
                             f, z, code_i, code_q, l, w, a, k, g);
            if (fields != 9)
                break;
            while ($urandom(seed) % 100 >= busy) begin
                seed = seed + 1;
                in_valid <= 1'b0;
                load     <= 1'b0;
                @(posedge clk);
            end
            load     <= l[0];
            word     <= w;
            at       <= a;
            lock     <= k[0];
            guard64  <= g[0];
            seed     = seed + 1;
            in_valid <= 1'b1;
            in_i     <= code_i;
            in_q     <= code_q;
            in_time  <= 24'(count);
            freeze   <= f[0];
            zero     <= z[0];
            count++;
            @(posedge clk);
        end
        in_valid <= 1'b0;
        load     <= 1'b0;
        repeat (40) @(posedge clk);
        final_file = $fopen({folder, "/rtl_final.txt"}, "w");
        $fwrite(final_file, "%0d %0d %0d %0d\n", iq_gain, iq_phase, dc_i, dc_q);
        $fclose(final_file);
        $fclose(output_file);
        $fclose(term_file);
        $display("TB DONE samples=%0d", count);
        $finish;
    end

    // -----------------------------------------------------------------------
    // Dumps
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (out_valid)
            $fwrite(output_file, "%0d %0d %0d\n", out_index, out_i, out_q);
        if (front.s1_valid)
            $fwrite(term_file, "%0d %0d %0d\n", front.s1_index,
                    front.gain_term, front.phase_term);
    end

endmodule
