// ============================================================================
// framer_ooc.sv : timing harness for framer and lvds_tx
// ============================================================================

module framer_ooc (
    input  logic       clk_cmb,
    input  logic       clk_tx,
    input  logic       clk_edge,
    input  logic       reset_cmb,
    input  logic       reset_tx,
    input  logic       serial_in,
    input  logic       serial_load,
    output logic       overflow,
    output logic [3:0] tx_data,
    output logic       tx_clk,
    output logic       tx_frame
);

    // Inputs come from registers loaded through a scan chain, so every path
    // into the framer starts at a flip-flop as it would beside the combiner
    localparam int CHAIN = 118;

    logic [CHAIN-1:0] chain;
    logic [CHAIN-1:0] held;
    logic             rst_cmb;
    logic             rst_tx;
    logic             framer_overflow;

    always_ff @(posedge clk_cmb) begin
        chain   <= {chain[CHAIN-2:0], serial_in};
        rst_cmb <= reset_cmb;
        if (serial_load)
            held <= chain;
        overflow <= framer_overflow;
    end

    always_ff @(posedge clk_tx)
        rst_tx <= reset_tx;

    logic [15:0] link_data;
    logic [3:0]  link_frame;
    logic        clk_tx_edge;
    logic        tx_eclk_stop;

    framer u_framer (
        .clk_cmb    (clk_cmb),
        .rst_cmb    (rst_cmb),
        .hdr_valid  (held[117]),
        .hdr_count  (held[116:101]),
        .hdr_mod    (held[100:99]),
        .hdr_guard  (held[98]),
        .hdr_mask   (held[97:94]),
        .hdr_scale  (held[93:78]),
        .soft_valid (held[77]),
        .soft_data  (held[76:45]),
        .tlr_valid  (held[44]),
        .tlr_drop   (held[43:40]),
        .tlr_first  (held[39:0]),
        .overflow   (framer_overflow),
        .clk_tx     (clk_tx),
        .rst_tx     (rst_tx),
        .link_data  (link_data),
        .link_frame (link_frame),
        .frame_sent (),
        .fill_sent  ()
    );

    ECLKSYNCB u_edge_sync (
        .ECLKI (clk_edge),
        .STOP  (tx_eclk_stop),
        .ECLKO (clk_tx_edge)
    );

    lvds_tx u_lvds_tx (
        .clk_tx       (clk_tx),
        .clk_tx_edge  (clk_tx_edge),
        .rst_tx       (rst_tx),
        .link_data    (link_data),
        .link_frame   (link_frame),
        .tx_data      (tx_data),
        .tx_clk       (tx_clk),
        .tx_frame     (tx_frame),
        .tx_eclk_stop (tx_eclk_stop)
    );

endmodule
