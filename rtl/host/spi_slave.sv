// ============================================================================
// spi_slave.sv : oversampled mode 0 SPI slave with word bus
// ============================================================================

module spi_slave #(
    parameter logic [6:0] HOLD_ADDRESS = 7'h15
) (
    input  logic        clk_host,
    input  logic        rst_host,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_oe,

    output logic [6:0]  bus_address,
    output logic        bus_write,
    output logic [15:0] bus_write_data,
    output logic        bus_fetch,
    input  logic [15:0] bus_read_data,
    output logic        bus_taken,
    output logic [6:0]  bus_taken_address
);

    // ------------------------------------------------------------------------
    // Pin synchronisers and edge detect
    // ------------------------------------------------------------------------
    // MOSI goes through the same two stages as SCLK, so it is taken from the
    // same sampling instant as the edge it belongs to.
    logic sclk_sync;
    logic cs_n_sync;
    logic mosi_sync;
    logic sclk_seen;
    logic rise;

    cdc_sync #(.WIDTH(3)) u_pins (
        .clk (clk_host),
        .d   ({spi_sclk, spi_cs_n, spi_mosi}),
        .q   ({sclk_sync, cs_n_sync, mosi_sync})
    );

    always_ff @(posedge clk_host)
        sclk_seen <= sclk_sync;

    assign rise = sclk_sync && !sclk_seen;

    // ------------------------------------------------------------------------
    // Transaction framing
    // ------------------------------------------------------------------------
    // A transaction counts only if CS_N was seen high after the host reset,
    // so one that was already under way when the reset ended is ignored.
    typedef enum logic [1:0] {
        PHASE_COMMAND,
        PHASE_DUMMY,
        PHASE_DATA
    } phase_t;

    logic        armed;
    logic        active;
    phase_t      phase;
    logic [3:0]  bit_count;
    logic        reading;
    logic [14:0] shift_in;
    logic [15:0] shift_out;
    logic [15:0] next_word;
    logic        last_bit;

    // A burst stays on the data window, whose own address steps instead
    logic [6:0] next_address;

    assign next_address = (bus_address == HOLD_ADDRESS) ? bus_address : bus_address + 1'b1;
    assign active       = armed && !cs_n_sync;
    assign last_bit = (phase == PHASE_DATA) ? (bit_count == 4'd15) : (bit_count == 4'd7);

    always_ff @(posedge clk_host) begin
        if (rst_host) begin
            armed             <= 1'b0;
            phase             <= PHASE_COMMAND;
            bit_count         <= '0;
            reading           <= 1'b0;
            shift_in          <= '0;
            shift_out         <= '0;
            next_word         <= '0;
            spi_miso          <= 1'b0;
            bus_address       <= '0;
            bus_write         <= 1'b0;
            bus_write_data    <= '0;
            bus_fetch         <= 1'b0;
            bus_taken         <= 1'b0;
            bus_taken_address <= '0;
        end else begin
            bus_write <= 1'b0;
            bus_fetch <= 1'b0;
            bus_taken <= 1'b0;

            if (cs_n_sync)
                armed <= 1'b1;

            if (bus_fetch)
                next_word <= bus_read_data;

            if (!active) begin
                phase     <= PHASE_COMMAND;
                bit_count <= '0;
                spi_miso  <= 1'b0;
            end else if (rise) begin
                shift_in  <= {shift_in[13:0], mosi_sync};
                bit_count <= last_bit ? 4'd0 : bit_count + 1'b1;

                case (phase)
                    PHASE_COMMAND: begin
                        if (last_bit) begin
                            reading     <= shift_in[6];
                            bus_address <= {shift_in[5:0], mosi_sync};
                            if (shift_in[6])
                                phase <= PHASE_DUMMY;
                            else
                                phase <= PHASE_DATA;
                        end
                    end

                    // The word is fetched one bit early, so MISO can change
                    // in the cycle right after the edge that ends the byte
                    PHASE_DUMMY: begin
                        if (bit_count == 4'd6)
                            bus_fetch <= 1'b1;
                        if (last_bit) begin
                            phase <= PHASE_DATA;
                            load_word();
                        end
                    end

                    default: begin
                        if (reading) begin
                            if (bit_count == 4'd0)
                                bus_taken <= 1'b1;
                            if (bit_count == 4'd14)
                                bus_fetch <= 1'b1;
                            if (last_bit) begin
                                load_word();
                            end else begin
                                spi_miso  <= shift_out[15];
                                shift_out <= {shift_out[14:0], 1'b0};
                            end
                        end else if (last_bit) begin
                            bus_write      <= 1'b1;
                            bus_write_data <= {shift_in, mosi_sync};
                        end
                    end
                endcase
            end

            // Writes advance the address once the strobe has gone out
            if (bus_write)
                bus_address <= next_address;
        end
    end

    task automatic load_word();
        spi_miso          <= next_word[15];
        shift_out         <= {next_word[14:0], 1'b0};
        bus_taken_address <= bus_address;
        bus_address       <= next_address;
    endtask

    // ------------------------------------------------------------------------
    // MISO enable
    // ------------------------------------------------------------------------
    // The raw CS_N pin gates the enable, so MISO releases as soon as CS_N
    // rises instead of two clk_host cycles later.
    logic drive;

    always_ff @(posedge clk_host) begin
        if (rst_host)
            drive <= 1'b0;
        else
            drive <= active;
    end

    assign spi_miso_oe = drive && !spi_cs_n;

endmodule
