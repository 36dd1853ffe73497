// ============================================================================
// snapshot.sv : snapshot fill controller and host registers
// ============================================================================

module snapshot (
    input  logic                clk_dp,
    input  logic                rst_dp,
    input  logic [23:0]         time_now,
    input  logic [3:0]          loss_event,
    output logic [3:0]          buffer_write_enable,
    output logic [3:0][11:0]    buffer_write_address,

    input  logic                clk_host,
    input  logic                rst_host,
    input  logic                snap_select,
    input  logic [2:0]          snap_address,
    input  logic                snap_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]         snap_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                snap_taken,
    output logic [15:0]         snap_read_data,
    output logic                snap_full_event,
    output logic [11:0]         buffer_read_address,
    input  logic [3:0][25:0]    buffer_read_data
);

    localparam logic [1:0] STATE_IDLE    = 2'd0;
    localparam logic [1:0] STATE_ARMED   = 2'd1;
    localparam logic [1:0] STATE_FILLING = 2'd2;
    localparam logic [1:0] STATE_FULL    = 2'd3;

    localparam logic [2:0] OFFSET_CONTROL   = 3'd0;
    localparam logic [2:0] OFFSET_STATUS    = 3'd1;
    localparam logic [2:0] OFFSET_TIME_LOW  = 3'd2;
    localparam logic [2:0] OFFSET_TIME_HIGH = 3'd3;
    localparam logic [2:0] OFFSET_ADDRESS   = 3'd4;
    localparam logic [2:0] OFFSET_DATA      = 3'd5;

    localparam int COMMAND_BITS = 11;
    localparam int STATUS_BITS  = 45;

    // ========================================================================
    // Crossings
    // ========================================================================

    typedef struct packed {
        logic       valid;
        logic [1:0] serial;
        logic [1:0] acknowledged;
        logic       arm;
        logic       on_loss;
        logic [3:0] mask;
    } command_t;

    typedef struct packed {
        logic        synced;
        logic [1:0]  serial;
        logic [1:0]  state;
        logic [3:0]  trigger;
        logic [11:0] first_address;
        logic [23:0] first_time;
    } status_t;

    command_t command_host, command_dp;
    status_t  status_dp, status_host;
    logic     command_update;
    logic     status_update;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_bus #(.WIDTH(COMMAND_BITS)) command_crossing (
        .src_clk    (clk_host),
        .src_rst    (rst_host),
        .src_data   (command_host),
        .src_load   (1'b1),
        .src_busy   (),
        .dst_clk    (clk_dp),
        .dst_rst    (rst_dp),
        .dst_data   (command_dp),
        .dst_update (command_update)
    );

    cdc_bus #(.WIDTH(STATUS_BITS)) status_crossing (
        .src_clk    (clk_dp),
        .src_rst    (rst_dp),
        .src_data   (status_dp),
        .src_load   (1'b1),
        .src_busy   (),
        .dst_clk    (clk_host),
        .dst_rst    (rst_host),
        .dst_data   (status_host),
        .dst_update (status_update)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Fill controller, clk_dp
    // ========================================================================

    logic        synced;
    logic [1:0]  applied;
    logic [1:0]  state;
    logic        on_loss;
    logic [3:0]  mask;
    logic [3:0]  trigger;
    logic [12:0] count;
    logic [11:0] address;
    logic [3:0]  loss_seen;
    logic [11:0] first_address;
    logic [23:0] first_time;

    logic        writing;
    logic [1:0]  serial_base;
    logic        command_new;
    logic        last_write;
    logic [3:0]  hit;

    // Registered once, because the branches sit at the edges of the device
    always_ff @(posedge clk_dp)
        loss_seen <= loss_event;

    assign writing     = (state == STATE_ARMED) || (state == STATE_FILLING);

    // After a reset the base is the last serial number that clk_host saw
    // acknowledged, so a command written during the reset is applied and an
    // acknowledged one is never replayed
    assign serial_base = synced ? applied : command_dp.acknowledged;
    assign command_new = command_update && command_dp.valid && command_dp.serial != serial_base;
    assign hit         = loss_seen & mask;

    always_comb begin
        last_write = 1'b0;
        if (state == STATE_FILLING)
            last_write = count == 13'd4095;
        else if (state == STATE_ARMED && on_loss)
            last_write = (|hit) && count >= 13'd4095;
    end

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            synced        <= 1'b0;
            applied       <= '0;
            state         <= STATE_IDLE;
            on_loss       <= 1'b0;
            mask          <= '0;
            trigger       <= '0;
            count         <= '0;
            address       <= '0;
            first_address <= '0;
            first_time    <= '0;
        end else begin
            if (writing) begin
                address <= address + 12'd1;
                if (count != 13'd4096)
                    count <= count + 13'd1;
            end

            if (command_update && command_dp.valid) begin
                synced  <= 1'b1;
                applied <= serial_base;
            end

            if (command_new) begin
                applied <= command_dp.serial;
                on_loss <= command_dp.on_loss;
                mask    <= command_dp.mask;
                trigger <= '0;
                count   <= '0;
                if (!command_dp.arm)
                    state <= STATE_IDLE;
                else if (command_dp.on_loss)
                    state <= STATE_ARMED;
                else
                    state <= STATE_FILLING;
            end else begin
                if (state == STATE_ARMED && on_loss && (|hit)) begin
                    trigger <= hit;
                    state   <= STATE_FILLING;
                end
                if (last_write) begin
                    state         <= STATE_FULL;
                    first_address <= address + 12'd1;
                    first_time    <= time_now - 24'd4094;
                end
            end
        end
    end

    // Concatenated in field order, because Icarus takes no named pattern
    assign status_dp = {synced, applied, state, trigger, first_address, first_time};

    // One register stage per buffer, so that each copy can sit on the way
    // to its own branch
    always_ff @(posedge clk_dp) begin
        for (int b = 0; b < 4; b++) begin
            if (rst_dp)
                buffer_write_enable[b] <= 1'b0;
            else
                buffer_write_enable[b] <= writing;
            buffer_write_address[b] <= address;
        end
    end

    // ========================================================================
    // Registers, clk_host
    // ========================================================================

    logic        host_synced;
    logic        written;
    logic [1:0]  serial;
    logic [1:0]  acknowledged;
    logic        control_arm;
    logic        control_on_loss;
    logic [3:0]  control_mask;
    logic [14:0] sample_address;
    logic [11:0] read_base;
    logic [23:0] read_time;
    logic [1:0]  shown_state;
    logic [3:0]  shown_trigger;
    logic        stale;

    logic        command_valid;
    logic        pending;
    logic [1:0]  state_next;
    logic        control_written;
    logic        address_written;
    logic [1:0]  serial_step;

    assign control_written = snap_select && snap_write && snap_address == OFFSET_CONTROL;
    assign address_written = snap_select && snap_write && snap_address == OFFSET_ADDRESS;

    // Until the first write after a host reset the serial number follows the
    // status, and no word goes out that is behind a command already applied,
    // because clk_dp would take it for a new one
    assign command_valid = host_synced && (written || !status_host.synced || status_host.serial == serial);
    assign command_host  = {command_valid, serial, acknowledged, control_arm, control_on_loss, control_mask};

    // Until the status carries the serial number of the last write, the
    // state is shown from the command on its way
    assign pending = host_synced && status_host.serial != serial;

    // A write skips the serial number last acknowledged, which clk_dp takes
    // as applied when it leaves reset, so no run of writes during a datapath
    // reset can come back to it and be lost
    assign serial_step = (serial + 2'd1 == acknowledged) ? serial + 2'd2 : serial + 2'd1;

    always_comb begin
        if (!status_host.synced)
            state_next = STATE_IDLE;
        else if (pending)
            state_next = control_arm ? STATE_ARMED : STATE_IDLE;
        else
            state_next = status_host.state;
    end

    always_ff @(posedge clk_host) begin
        if (rst_host) begin
            host_synced     <= 1'b0;
            written         <= 1'b0;
            serial          <= '0;
            acknowledged    <= '0;
            control_arm     <= 1'b0;
            control_on_loss <= 1'b0;
            control_mask    <= '0;
            sample_address  <= '0;
            read_base       <= '0;
            read_time       <= '0;
            shown_state     <= STATE_IDLE;
            shown_trigger   <= '0;
            stale           <= 1'b1;
            snap_full_event <= 1'b0;
        end else begin
            if (status_update && !host_synced) begin
                host_synced <= 1'b1;
                serial      <= status_host.serial;
            end

            if (status_update && status_host.synced) begin
                acknowledged <= status_host.serial;
                if (!written)
                    serial <= status_host.serial;
            end

            if (control_written) begin
                written         <= 1'b1;
                serial          <= serial_step;
                control_arm     <= snap_write_data[0];
                control_on_loss <= snap_write_data[1];
                control_mask    <= snap_write_data[7:4];
            end

            if (address_written)
                sample_address <= snap_write_data[14:0];
            else if (snap_taken)
                sample_address <= sample_address + 15'd1;

            if (status_update && status_host.synced && status_host.state == STATE_FULL) begin
                read_base <= status_host.first_address;
                read_time <= status_host.first_time;
                if (!written || status_host.serial == serial)
                    stale <= 1'b0;
            end

            // Marked stale by every arm, because its fill can write the
            // buffers from then on, whatever happens to the fill later. The
            // status repeats, so only a full status of the last write clears it.
            if (control_written && snap_write_data[0])
                stale <= 1'b1;

            shown_state     <= state_next;
            shown_trigger   <= (status_host.synced && !pending) ? status_host.trigger : 4'd0;
            snap_full_event <= host_synced && state_next == STATE_FULL && shown_state != STATE_FULL;
        end
    end

    // ------------------------------------------------------------------------
    // Read path
    // ------------------------------------------------------------------------

    logic [1:0] branch_1, branch_2, branch_3;
    logic       word_1, word_2, word_3;
    logic [25:0] entry;
    logic [15:0] data_word;

    always_ff @(posedge clk_host) begin
        buffer_read_address <= sample_address[12:1] + read_base;
        branch_1            <= sample_address[14:13];
        word_1              <= sample_address[0];
        branch_2            <= branch_1;
        word_2              <= word_1;
        branch_3            <= branch_2;
        word_3              <= word_2;
    end

    assign entry = buffer_read_data[branch_3];

    always_ff @(posedge clk_host) begin
        if (word_3)
            data_word <= {4'd0, entry[11:0]};
        else
            data_word <= {entry[24], entry[25], 2'd0, entry[23:12]};
    end

    always_comb begin
        case (snap_address)
            OFFSET_CONTROL:   snap_read_data = {8'd0, control_mask, 2'd0, control_on_loss,
                                                shown_state == STATE_ARMED || shown_state == STATE_FILLING};
            OFFSET_STATUS:    snap_read_data = {8'd0, shown_trigger, 1'b0, stale && host_synced, shown_state};
            OFFSET_TIME_LOW:  snap_read_data = read_time[15:0];
            OFFSET_TIME_HIGH: snap_read_data = {8'd0, read_time[23:16]};
            OFFSET_ADDRESS:   snap_read_data = {1'b0, sample_address};
            OFFSET_DATA:      snap_read_data = data_word;
            default:          snap_read_data = '0;
        endcase
    end

endmodule
