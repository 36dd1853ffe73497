// ============================================================================
// framer_tb.sv : framer driven from a stimulus file, link words logged
// ============================================================================

`timescale 1ps/1ps

module framer_tb;

    localparam int CMB_HALF = 5952;
    localparam int TX_HALF  = 3472;

    logic            clk_cmb = 1'b0;
    logic            clk_tx  = 1'b0;
    logic            rst_cmb = 1'b1;
    logic            rst_tx  = 1'b1;
    logic            tx_reset_request = 1'b1;

    logic            hdr_valid = 1'b0;
    logic [15:0]     hdr_count = '0;
    logic [1:0]      hdr_mod   = '0;
    logic            hdr_guard = 1'b0;
    logic [3:0]      hdr_mask  = '0;
    logic [15:0]     hdr_scale = '0;
    logic            soft_valid = 1'b0;
    logic [31:0]     soft_data  = '0;
    logic            tlr_valid  = 1'b0;
    logic [3:0]      tlr_drop   = '0;
    logic [3:0][9:0] tlr_first  = '0;
    logic            overflow;
    logic [15:0]     link_data;
    logic [3:0]      link_frame;
    logic            frame_sent;
    logic            fill_sent;

    framer dut (.*);

    always #(CMB_HALF) clk_cmb = ~clk_cmb;
    always #(TX_HALF)  clk_tx  = ~clk_tx;

    // ------------------------------------------------------------------------
    // Stimulus, one line per clk_cmb cycle
    // ------------------------------------------------------------------------
    string  stimulus_name;
    string  link_name;
    string  result_name;
    integer stimulus_file;
    integer link_file;
    integer result_file;
    integer fields;
    integer kind;
    integer line_rst_cmb;
    integer line_rst_tx;
    logic [31:0] f0, f1, f2, f3, f4;
    integer overflow_count = 0;
    integer fifo_peak = 0;
    integer tail_cycles = 0;
    bit     stimulus_done = 1'b0;
    bit     entry_in_reset = 1'b0;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name) ||
            !$value$plusargs("link=%s", link_name) ||
            !$value$plusargs("result=%s", result_name)) begin
            $display("FAIL framer_tb: plusargs stimulus, link and result are required");
            $fatal(1);
        end
        stimulus_file = $fopen(stimulus_name, "r");
        link_file     = $fopen(link_name, "w");
        if (stimulus_file == 0 || link_file == 0) begin
            $display("FAIL framer_tb: cannot open %s or %s", stimulus_name, link_name);
            $fatal(1);
        end
    end

    always @(posedge clk_cmb) begin
        hdr_valid  <= 1'b0;
        soft_valid <= 1'b0;
        tlr_valid  <= 1'b0;
        if (!stimulus_done) begin
            fields = $fscanf(stimulus_file, "%d %d %d %h %h %h %h %h\n",
                             kind, line_rst_cmb, line_rst_tx, f0, f1, f2, f3, f4);
            if (fields != 8) begin
                stimulus_done = 1'b1;
                rst_cmb <= 1'b0;
                tx_reset_request <= 1'b0;
            end else begin
                rst_cmb          <= line_rst_cmb != 0;
                tx_reset_request <= line_rst_tx != 0;
                case (kind)
                    1: begin
                        hdr_valid <= 1'b1;
                        hdr_count <= f0[15:0];
                        hdr_mod   <= f1[1:0];
                        hdr_guard <= f2[0];
                        hdr_mask  <= f3[3:0];
                        hdr_scale <= f4[15:0];
                    end
                    2: begin
                        soft_valid <= 1'b1;
                        soft_data  <= f0;
                    end
                    3: begin
                        tlr_valid    <= 1'b1;
                        tlr_drop     <= f0[3:0];
                        tlr_first[0] <= f1[9:0];
                        tlr_first[1] <= f2[9:0];
                        tlr_first[2] <= f3[9:0];
                        tlr_first[3] <= f4[9:0];
                    end
                    default: ;
                endcase
            end
        end else begin
            tail_cycles = tail_cycles + 1;
            if (tail_cycles == 4000)
                finish_run();
        end

        if (overflow)
            overflow_count = overflow_count + 1;
        if (int'(dut.u_fifo.wlevel) > fifo_peak && !rst_cmb && !rst_tx)
            fifo_peak = int'(dut.u_fifo.wlevel);
        // wfull is still low in the first cycle of rst_cmb, when the FIFO
        // refuses the write itself, so the write is read from the FIFO
        if (rst_cmb && dut.u_fifo.wtake)
            entry_in_reset = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Transmit side reset and link log
    // ------------------------------------------------------------------------
    always @(posedge clk_tx)
        rst_tx <= tx_reset_request;

    // The log starts once reset has reached the link registers
    bit logging = 1'b0;

    always @(posedge clk_tx) begin
        if (logging)
            $fdisplay(link_file, "%b %h", link_frame, link_data);
        if (rst_tx)
            logging <= 1'b1;
    end

    task automatic finish_run();
        result_file = $fopen(result_name, "w");
        $fdisplay(result_file, "overflow %0d", overflow_count);
        $fdisplay(result_file, "fifo_peak_entries %0d", fifo_peak);
        $fdisplay(result_file, "entry_in_reset %0d", entry_in_reset);
        $fclose(result_file);
        $fclose(link_file);
        $display("DONE framer_tb");
        $finish;
    endtask

endmodule
