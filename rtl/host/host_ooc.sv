// ============================================================================
// host_ooc.sv : timing harness for the host register bus
// ============================================================================

module host_ooc (
    input  logic clk_host,
    input  logic clk_dp,
    input  logic clk_cmb,
    input  logic clk_tx,
    input  logic clk_ref,
    input  logic reset_host,
    input  logic reset_dp,
    input  logic reset_cmb,
    input  logic reset_tx,
    input  logic serial_host,
    input  logic serial_dp,
    input  logic serial_cmb,
    input  logic serial_tx,
    input  logic serial_ref,
    input  logic spi_sclk,
    input  logic spi_cs_n,
    input  logic spi_mosi,
    output logic spi_miso,
    output logic spi_miso_oe,
    output logic irq,
    output logic host_check,
    output logic dp_check,
    output logic cmb_check,
    output logic ref_check
);

    // Status inputs come from scan chains in their own domains and every
    // configuration output is folded into one pin per domain, so all host
    // paths start and end at flip-flops as they would in the device
    localparam int HOST_CHAIN = 337;
    localparam int DP_CHAIN   = 604;
    localparam int CMB_CHAIN  = 72;

    logic                  rst_host;
    logic                  rst_dp;
    logic                  rst_cmb;
    logic                  rst_tx;
    logic [HOST_CHAIN-1:0] host_chain;
    logic [DP_CHAIN-1:0]   dp_chain;
    logic [CMB_CHAIN-1:0]  cmb_chain;
    logic [1:0]            tx_chain;
    logic [5:0]            ref_chain;

    always_ff @(posedge clk_host) begin
        rst_host   <= reset_host;
        host_chain <= {host_chain[HOST_CHAIN-2:0], serial_host};
    end

    always_ff @(posedge clk_dp) begin
        rst_dp   <= reset_dp;
        dp_chain <= {dp_chain[DP_CHAIN-2:0], serial_dp};
    end

    always_ff @(posedge clk_cmb) begin
        rst_cmb   <= reset_cmb;
        cmb_chain <= {cmb_chain[CMB_CHAIN-2:0], serial_cmb};
    end

    always_ff @(posedge clk_tx) begin
        rst_tx   <= reset_tx;
        tx_chain <= {tx_chain[0], serial_tx};
    end

    always_ff @(posedge clk_ref)
        ref_chain <= {ref_chain[4:0], serial_ref};

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------
    logic                  dp_guard64;
    logic [2:0]            dp_early;
    logic [3:0]            dp_enable;
    logic [3:0][5:0]       dp_gain;
    logic [3:0]            dp_agc_auto;
    logic [3:0][7:0]       dp_agc_target;
    logic [3:0]            dp_iq_freeze;
    logic [3:0]            dp_iq_zero;
    logic [1:0]            cmb_mod;
    logic                  cmb_guard64;
    logic [3:0]            cmb_enable;
    logic [3:0][4:0][6:0]  lane_delay;
    logic [11:0]           test_pattern;
    logic [3:0]            lane_check;
    logic                  snap_select;
    logic [2:0]            snap_address;
    logic                  snap_write;
    logic [15:0]           snap_write_data;
    logic                  snap_taken;
    logic [10:0]           ref_reset_request;

    host u_host (
        .clk_host            (clk_host),
        .rst_host            (rst_host),
        .spi_sclk            (spi_sclk),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .spi_miso_oe         (spi_miso_oe),
        .irq                 (irq),
        .clk_dp              (clk_dp),
        .rst_dp              (rst_dp),
        .dp_guard64          (dp_guard64),
        .dp_early            (dp_early),
        .dp_enable           (dp_enable),
        .dp_gain             (dp_gain),
        .dp_agc_auto         (dp_agc_auto),
        .dp_agc_target       (dp_agc_target),
        .dp_iq_freeze        (dp_iq_freeze),
        .dp_iq_zero          (dp_iq_zero),
        .dp_lock_state       (dp_chain[7:0]),
        .dp_freq_word        (dp_chain[103:8]),
        .dp_loss_event       (dp_chain[107:104]),
        .dp_fill_alarm       (dp_chain[111:108]),
        .dp_fill_level       (dp_chain[151:112]),
        .dp_gain_code        (dp_chain[175:152]),
        .dp_restart_count    (dp_chain[239:176]),
        .dp_slip_count       (dp_chain[303:240]),
        .dp_pilot_snr        (dp_chain[343:304]),
        .dp_iq_gain          (dp_chain[407:344]),
        .dp_iq_phase         (dp_chain[471:408]),
        .dp_dc_i             (dp_chain[535:472]),
        .dp_dc_q             (dp_chain[599:536]),
        .dp_branch_reset     (dp_chain[603:600]),
        .clk_cmb             (clk_cmb),
        .rst_cmb             (rst_cmb),
        .cmb_mod             (cmb_mod),
        .cmb_guard64         (cmb_guard64),
        .cmb_enable          (cmb_enable),
        .cmb_hdr_valid       (cmb_chain[0]),
        .cmb_hdr_count       (cmb_chain[16:1]),
        .cmb_hdr_mask        (cmb_chain[20:17]),
        .cmb_hdr_scale       (cmb_chain[36:21]),
        .cmb_fifo_peak       (cmb_chain[64:37]),
        .cmb_fifo_overflow   (cmb_chain[65]),
        .cmb_framer_overflow (cmb_chain[66]),
        .cmb_tlr_valid       (cmb_chain[67]),
        .cmb_tlr_drop        (cmb_chain[71:68]),
        .clk_tx              (clk_tx),
        .rst_tx              (rst_tx),
        .tx_frame_sent       (tx_chain[0]),
        .tx_fill_sent        (tx_chain[1]),
        .lane_delay          (lane_delay),
        .test_pattern        (test_pattern),
        .lane_check          (lane_check),
        .frame_errors        (host_chain[63:0]),
        .lane_errors         (host_chain[319:64]),
        .snap_select         (snap_select),
        .snap_address        (snap_address),
        .snap_write          (snap_write),
        .snap_write_data     (snap_write_data),
        .snap_taken          (snap_taken),
        .snap_read_data      (host_chain[335:320]),
        .snap_full_event     (host_chain[336]),
        .clk_ref             (clk_ref),
        .ref_reset_request   (ref_reset_request),
        .ref_dco_active      (ref_chain[3:0]),
        .ref_pll_a_lock      (ref_chain[4]),
        .ref_pll_b_lock      (ref_chain[5])
    );

    // ------------------------------------------------------------------------
    // Folded outputs
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_host)
        host_check <= ^{lane_delay, test_pattern, lane_check, snap_select, snap_address,
                        snap_write, snap_write_data, snap_taken};

    always_ff @(posedge clk_dp)
        dp_check <= ^{dp_guard64, dp_early, dp_enable, dp_gain, dp_agc_auto, dp_agc_target,
                      dp_iq_freeze, dp_iq_zero};

    always_ff @(posedge clk_cmb)
        cmb_check <= ^{cmb_mod, cmb_guard64, cmb_enable};

    always_ff @(posedge clk_ref)
        ref_check <= ^ref_reset_request;

endmodule
