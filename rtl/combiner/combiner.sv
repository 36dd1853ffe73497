// ============================================================================
// combiner.sv : branch admission, maximum-ratio sum, phase loop and demapper
// ============================================================================

module combiner #(
    parameter bit QAM256 = 1'b1
) (
    input  logic                 clk_dp,
    input  logic [3:0]           rst_branch,
    input  logic [3:0]           rec_valid,
    input  logic [3:0][71:0]     rec_data,
    output logic [3:0]           rec_full,

    input  logic                 clk_cmb,
    input  logic                 rst_cmb,
    input  logic [1:0]           cfg_mod,
    input  logic                 cfg_guard64,
    input  logic [3:0]           cfg_enable,

    output logic                 hdr_valid,
    output logic [15:0]          hdr_count,
    output logic [1:0]           hdr_mod,
    output logic                 hdr_guard,
    output logic [3:0]           hdr_mask,
    output logic [15:0]          hdr_scale,
    output logic                 soft_valid,
    output logic [31:0]          soft_data,
    output logic                 tlr_valid,
    output logic [3:0]           tlr_drop,
    output logic [3:0][9:0]      tlr_first,
    output logic [3:0][6:0]      fifo_peak,
    output logic                 fifo_overflow
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam int PILOTS      = 100;
    localparam int MEMORY_ROOM = 248;

    // Pilot sign of each pilot in output order, 1 for c = -1
    function automatic logic [127:0] pilot_signs();
        logic [127:0]      signs;
        logic [PILOTS-1:0] prbs;
        logic [8:0]        register;
        int                count;
        int                freq;
        logic [6:0]        index;
        logic [9:0]        position;
        logic [9:0]        bin;
        register = 9'h1FF;
        for (int n = 0; n < PILOTS; n++) begin
            prbs[n]  = register[8];
            register = {register[7:0], register[8] ^ register[4]};
        end
        signs = '0;
        count = 0;
        for (int p = 0; p < 128; p++) begin
            position = 10'(p);
            for (int i = 0; i < 10; i++)
                bin[i] = position[9-i];
            freq = (bin < 10'd512) ? int'(bin) : int'(bin) - 1024;
            if (freq != 0 && freq >= -400 && freq <= 400) begin
                index = 7'((freq < 0) ? (freq + 400) / 8 : (freq + 400) / 8 - 1);
                signs[count] = prbs[index];
                count++;
            end
        end
        return signs;
    endfunction

    localparam logic [127:0] PILOT_SIGN = pilot_signs();

    // ------------------------------------------------------------------------
    // Record FIFOs
    // ------------------------------------------------------------------------
    logic [3:0]       empty;
    logic [3:0]       pop;
    logic [71:0]      head   [4];
    logic [7:0]       level  [4];
    logic [3:0]       lost_cmb;

    for (genvar b = 0; b < 4; b++) begin : g_fifo
        logic [7:0] write_level;
        logic       lost;
        logic       pending;
        logic [2:0] spacing;
        logic       send;

        async_fifo #(.WIDTH(72), .ADDR_BITS(7)) u_fifo (
            .wclk   (clk_dp),
            .wrst   (rst_branch[b]),
            .wen    (rec_valid[b]),
            .wdata  (rec_data[b]),
            .wfull  (rec_full[b]),
            .wlevel (write_level),
            .rclk   (clk_cmb),
            .rrst   (rst_cmb),
            .ren    (pop[b]),
            .rdata  (head[b]),
            .rempty (empty[b]),
            .rlevel (level[b])
        );

        // Refused records
        // Events closer than eight clk_dp cycles are merged, because the
        // pulse crossing takes at most one pulse per four clk_cmb cycles.
        // The FIFO also reports full while either side's reset is seen, and
        // its write level reads zero then, so a record refused to a reset is
        // not counted.
        assign lost = rec_valid[b] & rec_full[b] & ~rst_branch[b] & (write_level != '0);
        assign send = pending & (spacing == 3'd0);

        always_ff @(posedge clk_dp) begin
            if (rst_branch[b]) begin
                pending <= 1'b0;
                spacing <= 3'd0;
            end else begin
                if (send)
                    pending <= lost;
                else if (lost)
                    pending <= 1'b1;
                if (send)
                    spacing <= 3'd7;
                else if (spacing != 3'd0)
                    spacing <= spacing - 3'd1;
            end
        end

        cdc_pulse u_lost (
            .src_clk   (clk_dp),
            .src_pulse (send),
            .dst_clk   (clk_cmb),
            .dst_rst   (rst_cmb),
            .dst_pulse (lost_cmb[b])
        );

    end

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb)
            fifo_overflow <= 1'b0;
        else
            fifo_overflow <= |lost_cmb;
    end

    // ------------------------------------------------------------------------
    // Head buffers and admission
    // ------------------------------------------------------------------------
    logic [3:0]        head_valid;
    logic [3:0][66:0]  head_data;
    logic [3:0][2:0]   head_kind;
    logic [3:0]        take;
    logic              room;
    logic              commit;
    logic [3:0]        commit_mask;
    logic [3:0]        drop;
    logic [9:0]        drop_first;
    logic              run_done;
    logic              lane_valid;
    logic [9:0]        lane_carrier;
    logic [3:0][17:0]  lane_re;
    logic [3:0][17:0]  lane_im;
    logic [3:0][17:0]  lane_w;
    logic [1:0]        outstanding;
    logic [3:0]        branch_reset;

    // Branch resets seen in clk_cmb
    cdc_sync #(.WIDTH(4)) u_branch_reset (
        .clk (clk_cmb),
        .d   (rst_branch),
        .q   (branch_reset)
    );

    for (genvar b = 0; b < 4; b++) begin : g_skid
        /* verilator lint_off UNUSEDSIGNAL */
        logic [71:0] record;
        /* verilator lint_on UNUSEDSIGNAL */
        assign record = head[b];

        combiner_skid #(.WIDTH(67)) u_skid (
            .clk        (clk_cmb),
            .rst        (rst_cmb),
            .fifo_empty (empty[b]),
            .fifo_data  (record[71:5]),
            .fifo_pop   (pop[b]),
            .head_valid (head_valid[b]),
            .head_data  (head_data[b]),
            .head_kind  (head_kind[b]),
            .take       (take[b])
        );
    end

    combiner_align u_align (
        .clk          (clk_cmb),
        .rst          (rst_cmb),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_kind    (head_kind),
        .take         (take),
        .cfg_enable   (cfg_enable),
        .cfg_guard64  (cfg_guard64),
        .branch_reset (branch_reset),
        .room         (room),
        .slot_free    (outstanding != 2'd2),
        .commit       (commit),
        .commit_mask  (commit_mask),
        .drop         (drop),
        .drop_first   (drop_first),
        .run_done     (run_done),
        .lane_valid   (lane_valid),
        .lane_carrier (lane_carrier),
        .lane_re      (lane_re),
        .lane_im      (lane_im),
        .lane_w       (lane_w)
    );

    // ------------------------------------------------------------------------
    // Member exponent alignment
    // ------------------------------------------------------------------------
    logic [3:0]        start_taken;
    logic [3:0][5:0]   start_gain;
    logic [3:0][3:0]   start_shift;
    logic              scaled_valid;
    logic [9:0]        scaled_carrier;
    logic [3:0][17:0]  scaled_re;
    logic [3:0][17:0]  scaled_im;
    logic [3:0][17:0]  scaled_w;

    // gain code in force, record bits 45:40, and record shift, bits 29:26
    for (genvar b = 0; b < 4; b++) begin : g_start
        assign start_taken[b] = take[b] && head_kind[b][1];
        assign start_gain[b]  = head_data[b][40:35];
        assign start_shift[b] = head_data[b][24:21];
    end

    combiner_scale u_scale (
        .clk            (clk_cmb),
        .rst            (rst_cmb),
        .start_taken    (start_taken),
        .start_gain     (start_gain),
        .start_shift    (start_shift),
        .commit         (commit),
        .commit_mask    (commit_mask),
        .lane_valid     (lane_valid),
        .lane_carrier   (lane_carrier),
        .lane_re        (lane_re),
        .lane_im        (lane_im),
        .lane_w         (lane_w),
        .scaled_valid   (scaled_valid),
        .scaled_carrier (scaled_carrier),
        .scaled_re      (scaled_re),
        .scaled_im      (scaled_im),
        .scaled_w       (scaled_w)
    );

    // ------------------------------------------------------------------------
    // Fill peaks
    // ------------------------------------------------------------------------
    // Levels are registered first, because rlevel comes straight from the
    // pointer crossing arithmetic.
    logic [6:0] peak          [4];
    logic [6:0] clipped_level [4];

    always_ff @(posedge clk_cmb) begin
        for (int b = 0; b < 4; b++) begin
            clipped_level[b] <= level[b][7] ? 7'd127 : level[b][6:0];
            if (rst_cmb) begin
                peak[b]      <= '0;
                fifo_peak[b] <= '0;
            end else if (commit) begin
                fifo_peak[b] <= peak[b];
                peak[b]      <= clipped_level[b];
            end else if (clipped_level[b] > peak[b]) begin
                peak[b] <= clipped_level[b];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Descriptors (two symbols in flight)
    // ------------------------------------------------------------------------
    logic        write_slot;
    logic        read_slot;
    logic [15:0] symbol_count;
    logic [15:0] desc_count   [2];
    logic [1:0]  desc_mod     [2];
    logic        desc_guard   [2];
    logic [3:0]  desc_mask    [2];
    logic [3:0]  desc_drop    [2];
    logic [9:0]  desc_first   [2][4];
    logic [1:0]  tlr_ready;
    logic        symbol_done;

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb) begin
            write_slot   <= 1'b0;
            symbol_count <= '0;
            outstanding  <= 2'd0;
            tlr_ready    <= 2'b00;
        end else begin
            if (symbol_done)
                tlr_ready[read_slot] <= 1'b0;
            if (commit) begin
                desc_count[write_slot] <= symbol_count;
                desc_mod[write_slot]   <= (cfg_mod == 2'd3 && !QAM256) ? 2'd2 : cfg_mod;
                desc_guard[write_slot] <= cfg_guard64;
                desc_mask[write_slot]  <= commit_mask;
                desc_drop[write_slot]  <= 4'd0;
                for (int b = 0; b < 4; b++)
                    desc_first[write_slot][b] <= 10'd1023;
                symbol_count <= symbol_count + 16'd1;
            end
            for (int b = 0; b < 4; b++)
                if (drop[b]) begin
                    desc_drop[write_slot][b]  <= 1'b1;
                    desc_first[write_slot][b] <= drop_first;
                end
            if (run_done) begin
                tlr_ready[write_slot] <= 1'b1;
                write_slot <= ~write_slot;
            end
            if (commit && !symbol_done)
                outstanding <= outstanding + 2'd1;
            else if (!commit && symbol_done)
                outstanding <= outstanding - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Branch sum
    // ------------------------------------------------------------------------
    logic               pair_valid;
    logic [9:0]         pair_carrier;
    logic signed [18:0] pair_re [2];
    logic signed [18:0] pair_im [2];
    logic        [18:0] pair_w  [2];

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb)
            pair_valid <= 1'b0;
        else
            pair_valid <= scaled_valid;
        pair_carrier <= scaled_carrier;
        for (int k = 0; k < 2; k++) begin
            pair_re[k] <= 19'($signed(scaled_re[2*k])) + 19'($signed(scaled_re[2*k+1]));
            pair_im[k] <= 19'($signed(scaled_im[2*k])) + 19'($signed(scaled_im[2*k+1]));
            pair_w[k]  <= 19'(scaled_w[2*k]) + 19'(scaled_w[2*k+1]);
        end
    end

    logic               total_valid;
    logic [9:0]         total_carrier;
    logic signed [19:0] total_re;
    logic signed [19:0] total_im;
    logic        [19:0] total_w;

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb)
            total_valid <= 1'b0;
        else
            total_valid <= pair_valid;
        total_carrier <= pair_carrier;
        total_re <= 20'(pair_re[0]) + 20'(pair_re[1]);
        total_im <= 20'(pair_im[0]) + 20'(pair_im[1]);
        total_w  <= 20'(pair_w[0])  + 20'(pair_w[1]);
    end

    logic carrier_pilot;
    logic carrier_sign;

    assign carrier_pilot = total_carrier < 10'(PILOTS);
    assign carrier_sign  = carrier_pilot && PILOT_SIGN[total_carrier[6:0]];

    // ------------------------------------------------------------------------
    // Pilot sums, block shift and phase loop
    // ------------------------------------------------------------------------
    logic signed [26:0] pilot_re;
    logic signed [26:0] pilot_im;
    logic        [19:0] pilot_peak;
    logic               pilots_done;
    logic               cordic_start;
    logic               cordic_done;
    logic signed [17:0] cordic_re;
    logic signed [17:0] cordic_im;
    logic               cordic_slot;
    logic signed [17:0] desc_cos    [2];
    logic signed [17:0] desc_sin    [2];
    logic [1:0]         desc_shift  [2];
    logic [1:0]         cs_ready;
    logic               data_slot;

    // Block shift code from the largest pilot W: 0 for a quarter, 1 for
    // none, 2 and 3 for left shifts of 4 and 8
    function automatic logic [1:0] shift_code(input logic [11:0] largest);
        if (largest[11:8] != 4'd0)
            return 2'd0;
        if (largest[7:4] != 4'd0)
            return 2'd1;
        if (largest[3:0] != 4'd0)
            return 2'd2;
        return 2'd3;
    endfunction

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb) begin
            pilot_re     <= '0;
            pilot_im     <= '0;
            pilot_peak   <= '0;
            pilots_done  <= 1'b0;
            cordic_start <= 1'b0;
            cordic_slot  <= 1'b0;
            data_slot    <= 1'b0;
            cs_ready     <= 2'b00;
        end else begin
            cordic_start <= 1'b0;
            if (total_valid && total_carrier == 10'd0) begin
                pilot_re   <= carrier_sign ? -27'(total_re) : 27'(total_re);
                pilot_im   <= carrier_sign ? -27'(total_im) : 27'(total_im);
                pilot_peak <= total_w;
            end else if (total_valid && carrier_pilot) begin
                pilot_re   <= carrier_sign ? pilot_re - 27'(total_re) : pilot_re + 27'(total_re);
                pilot_im   <= carrier_sign ? pilot_im - 27'(total_im) : pilot_im + 27'(total_im);
                if (total_w > pilot_peak)
                    pilot_peak <= total_w;
            end
            pilots_done <= total_valid && total_carrier == 10'(PILOTS - 1);
            if (pilots_done) begin
                cordic_start <= 1'b1;
                cordic_slot  <= data_slot;
                desc_shift[data_slot] <= shift_code(pilot_peak[19:8]);
                data_slot    <= ~data_slot;
            end
            if (cordic_done) begin
                desc_cos[cordic_slot] <= cordic_re;
                desc_sin[cordic_slot] <= cordic_im;
                cs_ready[cordic_slot] <= 1'b1;
            end
            if (symbol_done)
                cs_ready[read_slot] <= 1'b0;
        end
    end

    combiner_cordic u_cordic (
        .clk    (clk_cmb),
        .rst    (rst_cmb),
        .start  (cordic_start),
        .in_re  (pilot_re),
        .in_im  (pilot_im),
        .done   (cordic_done),
        .out_re (cordic_re),
        .out_im (cordic_im)
    );

    // ------------------------------------------------------------------------
    // Delay memory
    // ------------------------------------------------------------------------
    logic [7:0]  write_address;
    logic [7:0]  read_address;
    logic        read_enable;
    logic [60:0] read_word;
    logic [8:0]  fill;
    logic        available;

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb) begin
            write_address <= '0;
            fill          <= '0;
            room          <= 1'b1;
        end else begin
            if (total_valid)
                write_address <= write_address + 8'd1;
            fill <= fill + 9'(total_valid) - 9'(read_enable);
            room <= fill < 9'(MEMORY_ROOM);
        end
    end

    assign available = fill != 9'd0;

    combiner_delay u_delay (
        .clk           (clk_cmb),
        .write_enable  (total_valid),
        .write_address (write_address),
        .write_word    ({carrier_sign, total_re, total_im, total_w}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_word     (read_word)
    );

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    combiner_output #(.QAM256(QAM256)) u_output (
        .clk          (clk_cmb),
        .rst          (rst_cmb),
        .available    (available),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_word    (read_word),
        .cs_ready     (cs_ready[read_slot]),
        .cs_re        (desc_cos[read_slot]),
        .cs_im        (desc_sin[read_slot]),
        .shift        (desc_shift[read_slot]),
        .count        (desc_count[read_slot]),
        .mod          (desc_mod[read_slot]),
        .guard        (desc_guard[read_slot]),
        .mask         (desc_mask[read_slot]),
        .tlr_ready    (tlr_ready[read_slot]),
        .drop         (desc_drop[read_slot]),
        .first        ({desc_first[read_slot][3], desc_first[read_slot][2],
                        desc_first[read_slot][1], desc_first[read_slot][0]}),
        .symbol_done  (symbol_done),
        .hdr_valid    (hdr_valid),
        .hdr_count    (hdr_count),
        .hdr_mod      (hdr_mod),
        .hdr_guard    (hdr_guard),
        .hdr_mask     (hdr_mask),
        .hdr_scale    (hdr_scale),
        .soft_valid   (soft_valid),
        .soft_data    (soft_data),
        .tlr_valid    (tlr_valid),
        .tlr_drop     (tlr_drop),
        .tlr_first    (tlr_first)
    );

    always_ff @(posedge clk_cmb) begin
        if (rst_cmb)
            read_slot <= 1'b0;
        else if (symbol_done)
            read_slot <= ~read_slot;
    end

endmodule
