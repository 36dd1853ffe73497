// ============================================================================
// tb_loopback.sv : self-test fixture for the testbench drivers
// ============================================================================

`timescale 1ps/1fs

// ----------------------------------------------------------------------------
// Lane deserialiser
// ----------------------------------------------------------------------------

module lane_monitor #(
    parameter int BRANCH = 0
) (
    input wire       dco,
    input wire       fco,
    input wire [3:0] lane
);

    int monitor_fd;

    logic [5:0]  frame_history;
    logic [11:0] shift_i, shift_q;

    initial begin
        string out_dir;
        frame_history = '0;
        shift_i = '0;
        shift_q = '0;
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        monitor_fd = $fopen($sformatf("%s/loop%0d.txt", out_dir, BRANCH), "w");
    end

    // The DCO edges sit in the middle of each bit, so they sample directly
    always @(dco) begin
        frame_history = {frame_history[4:0], fco};
        shift_i = {shift_i[9:0], lane[0], lane[1]};
        shift_q = {shift_q[9:0], lane[2], lane[3]};
        if (frame_history == 6'b111000) begin
            if (monitor_fd != 0)
                $fwrite(monitor_fd, "%0d %03h %03h\n", longint'($realtime), shift_i, shift_q);
        end
    end

    final begin
        if (monitor_fd != 0) $fclose(monitor_fd);
    end

endmodule

// ----------------------------------------------------------------------------
// Link serialiser
// ----------------------------------------------------------------------------

module link_source (
    output logic       tx_clk,
    output logic       tx_frame,
    output logic [3:0] tx_data,
    output logic       finished
);

    localparam real BIT_PS = 1.0e12 / 576.0e6;

    initial begin
        string in_dir;
        int    fd, fields;
        logic [3:0]  frame;
        logic [15:0] data;
        real   start;

        tx_clk = 1'b0;
        tx_frame = 1'b0;
        tx_data = '0;
        finished = 1'b0;
        if (!$value$plusargs("case=%s", in_dir)) in_dir = ".";
        fd = $fopen($sformatf("%s/link_in.txt", in_dir), "r");
        start = 5.0e6;
        #(start);
        if (fd != 0) begin
            for (longint n = 0; ; n++) begin
                fields = $fscanf(fd, "%h %h\n", frame, data);
                if (fields != 2) break;
                for (int k = 0; k < 4; k++) begin
                    if (start + real'(n * 4 + longint'(k)) * BIT_PS > $realtime)
                        #(start + real'(n * 4 + longint'(k)) * BIT_PS - $realtime);
                    tx_clk = (k % 2 == 0);
                    tx_frame = frame[3 - k];
                    for (int lane = 0; lane < 4; lane++)
                        tx_data[lane] = data[15 - 4 * lane - k];
                end
            end
            $fclose(fd);
        end
        #(4.0 * BIT_PS);
        tx_clk = 1'b0;
        tx_frame = 1'b0;
        finished = 1'b1;
    end

endmodule

// ----------------------------------------------------------------------------
// SPI register target
// ----------------------------------------------------------------------------

module spi_target (
    input  wire  rst_host,
    input  wire  spi_sclk,
    input  wire  spi_cs_n,
    input  wire  spi_mosi,
    output wire  spi_miso
);

    // Emulates the slave's oversampled edge detection before MISO moves
    localparam real MISO_DELAY_PS = 45.0e3;

    localparam logic [6:0] ADDR_SNAP_ADDRESS = 7'h14;
    localparam logic [6:0] ADDR_SNAP_DATA    = 7'h15;

    logic [15:0] registers [128];
    logic [15:0] shift;
    logic [6:0]  address;
    logic        reading;
    logic        miso_bit;
    logic [15:0] word;
    logic [6:0]  word_address;
    int          count;
    int          event_fd;

    assign spi_miso = spi_cs_n ? 1'bz : miso_bit;

    // Read-only registers hold 5A00 hex plus their address, the read-clear
    // counts 0C00 hex plus theirs, so the check can tell every word apart
    function automatic logic [2:0] kind(input logic [6:0] where);
        // 0 unlisted, 1 RW, 2 RO, 3 RC, 4 W1C
        if (where[6]) begin
            case (where[3:0])
                4'h3:                return 3'd3;
                4'h8, 4'h9, 4'hB:    return 3'd1;
                default:             return 3'd2;
            endcase
        end
        if (where[5]) return (where[2:0] < 3'd3) ? 3'd1 : 3'd3;
        case (where)
            7'h00, 7'h03, 7'h05, 7'h06, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C,
            7'h11, 7'h12, 7'h13:                      return 3'd2;
            7'h01, 7'h02, 7'h07, 7'h0D, 7'h0E, 7'h10, 7'h14: return 3'd1;
            7'h04:                                    return 3'd4;
            default:                                  return 3'd0;
        endcase
    endfunction

    function automatic logic [15:0] writable(input logic [6:0] where);
        if (where[6]) begin
            case (where[3:0])
                4'h8:    return 16'h003F;
                4'h9:    return 16'hFF01;
                4'hB:    return 16'h0003;
                default: return 16'h0000;
            endcase
        end
        if (where[5]) return (where[2:0] == 3'd2) ? 16'h007F : 16'h7F7F;
        case (where)
            7'h01:   return 16'h0F77;
            7'h02:   return 16'h07FF;
            7'h07:   return 16'h0FFF;
            7'h0D:   return 16'h0FFF;
            7'h0E:   return 16'h000F;
            7'h10:   return 16'h00F3;
            7'h14:   return 16'h7FFF;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic logic [15:0] snapshot_word(input logic [15:0] pointer);
        return pointer ^ 16'hA55A;
    endfunction

    task automatic clear_registers();
        for (int a = 0; a < 128; a++) begin
            case (kind(7'(a)))
                3'd2:    registers[a] = 16'h5A00 | 16'(a);
                3'd3:    registers[a] = 16'h0C00 | 16'(a);
                default: registers[a] = 16'h0000;
            endcase
        end
        registers[7'h00] = 16'hCF05;
        registers[7'h01] = 16'h0F42;
        registers[7'h04] = 16'h0C30;
        registers[7'h11] = 16'h0003;
        for (int a = 0; a < 4; a++) begin
            registers['h20 + 8 * a] = 16'h1010 + 16'h0101 * 16'(a);
            registers['h21 + 8 * a] = 16'h1212 + 16'h0101 * 16'(a);
            registers['h22 + 8 * a] = 16'h0014 + 16'(a);
        end
        for (int b = 0; b < 4; b++) begin
            registers['h48 + 16 * b] = 16'h0020;
            registers['h49 + 16 * b] = 16'h1E00;
        end
    endtask

    task automatic store(input logic [6:0] where, input logic [15:0] value);
        case (kind(where))
            3'd1: begin
                registers[where] = value & writable(where);
                if (where == 7'h01 && value[6:4] > 3'd4) registers[where][6:4] = 3'd4;
            end
            3'd4: registers[where] = registers[where] & ~value;
            default: ;
        endcase
    endtask

    // A burst steps the address after every word, except at SNAP_DATA
    function automatic logic [6:0] next_address(input logic [6:0] where);
        return (where == ADDR_SNAP_DATA) ? where : where + 7'd1;
    endfunction

    initial begin
        string out_dir;
        clear_registers();
        miso_bit = 1'b0;
        count = 0;
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        event_fd = $fopen($sformatf("%s/events.txt", out_dir), "w");
    end

    always @(posedge rst_host) begin
        clear_registers();
        if (event_fd != 0) $fwrite(event_fd, "%0d host_reset 1\n", longint'($realtime));
    end

    always @(negedge rst_host)
        if (event_fd != 0) $fwrite(event_fd, "%0d host_reset 0\n", longint'($realtime));

    always @(negedge spi_cs_n) begin
        count = 0;
        reading = 1'b0;
        if (event_fd != 0) $fwrite(event_fd, "%0d cs_fall %0d\n", longint'($realtime), rst_host);
    end

    // A read word is fetched at the edge before its first bit, and its read
    // side effect lands only when the host clocks that bit, so a burst that
    // ends leaves the next register alone
    always @(posedge spi_sclk) begin
        if (!spi_cs_n && !rst_host) begin
            shift = {shift[14:0], spi_mosi};
            count++;
            if (count == 8) begin
                reading = shift[7];
                address = shift[6:0];
            end
            else if (!reading && count > 8 && (count - 8) % 16 == 0) begin
                store(address, shift);
                address = next_address(address);
            end

            if (reading && count > 16 && (count - 16) % 16 == 1) begin
                if (word_address == ADDR_SNAP_DATA)
                    registers[ADDR_SNAP_ADDRESS] = (registers[ADDR_SNAP_ADDRESS] + 16'd1) & 16'h7FFF;
                else if (kind(word_address) == 3'd3)
                    registers[word_address] = 16'h0000;
            end

            if (reading && count >= 16) begin
                if ((count - 16) % 16 == 0) begin
                    if (count > 16) address = next_address(address);
                    word_address = address;
                    word = (address == ADDR_SNAP_DATA) ? snapshot_word(registers[ADDR_SNAP_ADDRESS])
                                                       : registers[address];
                end
                #(MISO_DELAY_PS);
                miso_bit = word[15 - (count - 16) % 16];
            end
        end
    end

    final begin
        if (event_fd != 0) $fclose(event_fd);
    end

endmodule

// ----------------------------------------------------------------------------
// Fixture top
// ----------------------------------------------------------------------------

module tb_loopback;

    logic [3:0]  adc_dco;
    logic [3:0]  adc_fco;
    logic [15:0] adc_data;

    for (genvar b = 0; b < 4; b++) begin : g_adc
        logic [3:0] lanes;
        adc_driver #(.BRANCH(b)) u_adc (
            .dco         (adc_dco[b]),
            .fco         (adc_fco[b]),
            .lane        (lanes),
            .gain_word   (6'h20),
            .gain_strobe (1'b0),
            .locked      (1'b0)
        );
        assign adc_data[4 * b +: 4] = lanes;

        lane_monitor #(.BRANCH(b)) u_monitor (
            .dco  (adc_dco[b]),
            .fco  (adc_fco[b]),
            .lane (adc_data[4 * b +: 4])
        );
    end

    logic       spi_sclk, spi_cs_n, spi_mosi;
    wire        spi_miso;
    logic [3:0] force_capture;
    logic       force_host;
    logic       host_done;
    // Forced from the host model like the design's reset nets
    /* verilator lint_off SYNCASYNCNET */
    wire [3:0]  rst_rx;
    wire        rst_host;
    /* verilator lint_on SYNCASYNCNET */

    pullup (spi_miso);

    assign rst_rx = '0;
    assign rst_host = 1'b0;

    host_bfm u_host (
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .force_capture (force_capture),
        .force_host    (force_host),
        .done          (host_done)
    );

    spi_target u_target (
        .rst_host (rst_host),
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    for (genvar b = 0; b < 4; b++) begin : g_force
        always @(force_capture[b]) begin
            if (force_capture[b]) force rst_rx[b] = 1'b1;
            else release rst_rx[b];
        end
        always @(rst_rx[b])
            if (u_target.event_fd != 0)
                $fwrite(u_target.event_fd, "%0d capture_reset%0d %0d\n", longint'($realtime), b, rst_rx[b]);
    end

    always @(force_host) begin
        if (force_host) force rst_host = 1'b1;
        else release rst_host;
    end

    wire [3:0] tx_data;
    wire       tx_clk, tx_frame;
    logic      link_finished;

    link_source u_source (
        .tx_clk   (tx_clk),
        .tx_frame (tx_frame),
        .tx_data  (tx_data),
        .finished (link_finished)
    );

    link_decoder u_link (
        .tx_clk   (tx_clk),
        .tx_frame (tx_frame),
        .tx_data  (tx_data)
    );

    initial begin
        int errors;
        wait (host_done && link_finished);
        errors = u_host.errors + u_link.errors
               + g_adc[0].u_adc.errors + g_adc[1].u_adc.errors
               + g_adc[2].u_adc.errors + g_adc[3].u_adc.errors;
        $display("TB SUMMARY words=%0d emitted=%0d,%0d,%0d,%0d", u_link.words,
                 g_adc[0].u_adc.emitted, g_adc[1].u_adc.emitted,
                 g_adc[2].u_adc.emitted, g_adc[3].u_adc.emitted);
        $display("TB DONE errors=%0d", errors);
        $finish;
    end

endmodule
