// ============================================================================
// top.sv : device top level of the demodulator
// ============================================================================

module top #(
    parameter bit QAM256 = 1'b1
) (
    input  logic        clk_ref_24,
    input  logic        board_reset_n,

    input  logic [3:0]  adc_dco,
    input  logic [3:0]  adc_fco,
    input  logic [15:0] adc_data,

    output logic [3:0]  tx_data,
    output logic        tx_clk,
    output logic        tx_frame,

    output logic [23:0] gain_word,
    output logic [3:0]  gain_strobe,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq_n
);

    // ------------------------------------------------------------------------
    // PLLs
    // ------------------------------------------------------------------------

    // CPHASE is set to DIV - 1 on every output, which is zero phase, so all
    // outputs of PLL A rise together with the reference.
    /* verilator lint_off PINCONNECTEMPTY */
    logic clk_ref;
    logic clk_pll_edge;
    logic clk_tx;
    logic clk_dp;
    logic clk_host;
    logic clk_cmb;
    logic pll_a_lock;
    logic pll_b_lock;

    assign clk_ref = clk_ref_24;

    (* FREQUENCY_PIN_CLKI = "24", FREQUENCY_PIN_CLKOP = "288",
       FREQUENCY_PIN_CLKOS = "144", FREQUENCY_PIN_CLKOS2 = "96",
       FREQUENCY_PIN_CLKOS3 = "48" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (12),
        .CLKOP_DIV     (2),
        .CLKOS_DIV     (4),
        .CLKOS2_DIV    (6),
        .CLKOS3_DIV    (12),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS3_ENABLE ("ENABLED"),
        .CLKOP_CPHASE  (1),
        .CLKOS_CPHASE  (3),
        .CLKOS2_CPHASE (5),
        .CLKOS3_CPHASE (11),
        .FEEDBK_PATH   ("CLKOP")
    ) pll_a (
        .CLKI         (clk_ref),
        .CLKFB        (clk_pll_edge),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b1),
        .ENCLKOS3     (1'b1),
        .CLKOP        (clk_pll_edge),
        .CLKOS        (clk_tx),
        .CLKOS2       (clk_dp),
        .CLKOS3       (clk_host),
        .LOCK         (pll_a_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    (* FREQUENCY_PIN_CLKI = "24", FREQUENCY_PIN_CLKOP = "84" *)
    EHXPLLL #(
        .CLKI_DIV     (2),
        .CLKFB_DIV    (7),
        .CLKOP_DIV    (8),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_CPHASE (7),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_b (
        .CLKI         (clk_ref),
        .CLKFB        (clk_cmb),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_cmb),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_b_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // Transmit edge clock, bank 2
    logic clk_tx_edge;
    logic tx_eclk_stop;

    ECLKSYNCB tx_edge_sync (
        .ECLKI (clk_pll_edge),
        .STOP  (tx_eclk_stop),
        .ECLKO (clk_tx_edge)
    );

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic [3:0]  clk_rx;
    logic [3:0]  rst_rx;
    logic [3:0]  eclk_stop;
    logic [3:0]  div_reset;
    logic [3:0]  rst_branch;
    logic        rst_dp;
    logic        rst_cmb;
    logic        rst_tx;
    logic        rst_host;
    logic [3:0]  dco_active;
    logic        pll_a_locked;
    logic        pll_b_locked;
    logic [10:0] reset_request;

    clock_reset clock_reset (
        .clk_ref       (clk_ref),
        .board_reset_n (board_reset_n),
        .pll_a_lock    (pll_a_lock),
        .pll_b_lock    (pll_b_lock),
        .clk_rx        (clk_rx),
        .reset_request (reset_request),
        .clk_dp        (clk_dp),
        .clk_cmb       (clk_cmb),
        .clk_tx        (clk_tx),
        .clk_host      (clk_host),
        .rst_rx        (rst_rx),
        .eclk_stop     (eclk_stop),
        .div_reset     (div_reset),
        .rst_branch    (rst_branch),
        .rst_dp        (rst_dp),
        .rst_cmb       (rst_cmb),
        .rst_tx        (rst_tx),
        .rst_host      (rst_host),
        .dco_active    (dco_active),
        .pll_a_locked  (pll_a_locked),
        .pll_b_locked  (pll_b_locked)
    );

    // ------------------------------------------------------------------------
    // Timestamp
    // ------------------------------------------------------------------------

    logic [23:0] time_now;

    always_ff @(posedge clk_dp) begin
        if (rst_dp)
            time_now <= '0;
        else
            time_now <= time_now + 24'd1;
    end

    // ------------------------------------------------------------------------
    // Branches
    // ------------------------------------------------------------------------

    logic [3:0]        smp_valid;
    logic [3:0]        smp_disc;
    logic [3:0][11:0]  smp_i;
    logic [3:0][11:0]  smp_q;
    logic [3:0][9:0]   fill_level;
    logic [3:0]        fill_alarm;
    logic [3:0]        capture_loss;

    // Capture taps and eye-scan counts, clk_host
    logic [3:0][4:0][6:0]  lane_delay;
    logic [11:0]           test_pattern;
    logic [3:0]            lane_check;
    logic [3:0][15:0]      frame_errors;
    logic [3:0][3:0][15:0] lane_errors;

    logic              cfg_guard64;
    logic [2:0]        cfg_early;
    logic [3:0]        cfg_enable;
    logic [3:0][5:0]   cfg_gain;
    logic [3:0]        cfg_agc_auto;
    logic [3:0][7:0]   cfg_agc_target;
    logic [3:0]        cfg_iq_freeze;
    logic [3:0]        cfg_iq_zero;

    logic [3:0]        rec_valid;
    logic [3:0][71:0]  rec_data;
    logic [3:0]        rec_full;
    logic [3:0][5:0]   branch_gain;
    logic [3:0]        branch_gain_strobe;
    logic [3:0][1:0]   lock_state;
    logic [3:0][23:0]  freq_word;
    logic [3:0]        loss_event;
    logic [3:0][15:0]  restart_count;
    logic [3:0][15:0]  slip_count;
    logic [3:0][9:0]   pilot_snr;
    logic [3:0][15:0]  iq_gain;
    logic [3:0][15:0]  iq_phase;
    logic [3:0][15:0]  dc_i;
    logic [3:0][15:0]  dc_q;

    logic [3:0]        snap_write_enable;
    logic [3:0][11:0]  snap_write_pointer;
    logic [11:0]       snap_read_pointer;
    logic [3:0][25:0]  snap_entry;

    // Local reset copies
    // The capture's datapath side, each unit of the branch (copies made in
    // the branch) and the combiner's record FIFO write side take copies of
    // equal depth, so they leave reset in the same cycle and no sample or
    // record falls between them.
    logic [3:0] rst_capture_dp;
    logic [3:0] rst_datapath;
    logic       rst_combiner;
    logic       rst_framer_cmb;
    logic       rst_framer_tx;
    logic       rst_gearbox;

    for (genvar index = 0; index < 4; index++) begin : gen_reset
        reset_pipe capture_pipe (.clk(clk_dp), .rst_in(rst_branch[index]), .rst_out(rst_capture_dp[index]));
        reset_pipe branch_pipe  (.clk(clk_dp), .rst_in(rst_branch[index]), .rst_out(rst_datapath[index]));
    end

    reset_pipe combiner_pipe   (.clk(clk_cmb), .rst_in(rst_cmb), .rst_out(rst_combiner));
    reset_pipe framer_cmb_pipe (.clk(clk_cmb), .rst_in(rst_cmb), .rst_out(rst_framer_cmb));
    reset_pipe framer_tx_pipe  (.clk(clk_tx),  .rst_in(rst_tx),  .rst_out(rst_framer_tx));
    reset_pipe gearbox_pipe    (.clk(clk_tx),  .rst_in(rst_tx),  .rst_out(rst_gearbox));

    for (genvar index = 0; index < 4; index++) begin : gen_branch
        capture #(
            .BRANCH      (index),
            .EDGE_BRIDGE (index == capture_pkg::BRIDGE_ADC)
        ) capture (
            .dco        (adc_dco[index]),
            .fco        (adc_fco[index]),
            .lane       (adc_data[4 * index +: 4]),
            .clk_ref    (clk_ref),
            .eclk_stop  (eclk_stop[index]),
            .div_reset  (div_reset[index]),
            .rst_rx     (rst_rx[index]),
            .clk_rx     (clk_rx[index]),
            .clk_dp     (clk_dp),
            .rst_branch (rst_capture_dp[index]),
            .smp_valid  (smp_valid[index]),
            .smp_disc   (smp_disc[index]),
            .smp_i      (smp_i[index]),
            .smp_q      (smp_q[index]),
            .fill_level (fill_level[index]),
            .fill_alarm (fill_alarm[index]),
            .loss       (capture_loss[index]),
            .clk_host     (clk_host),
            .rst_host     (rst_host),
            .lane_delay   (lane_delay[index]),
            .test_pattern (test_pattern),
            .lane_check   (lane_check[index]),
            .frame_errors (frame_errors[index]),
            .lane_errors  (lane_errors[index])
        );

        branch #(
            .BRANCH (index)
        ) datapath (
            .clk_dp       (clk_dp),
            .rst_request  (rst_branch[index]),
            .time_now     (time_now),
            .smp_valid    (smp_valid[index]),
            .smp_disc     (smp_disc[index]),
            .smp_i        (smp_i[index]),
            .smp_q        (smp_q[index]),
            .capture_loss (capture_loss[index]),
            .cfg_guard64  (cfg_guard64),
            .cfg_early    (cfg_early),
            .cfg_enable   (cfg_enable[index]),
            .cfg_gain     (cfg_gain[index]),
            .cfg_agc_auto   (cfg_agc_auto[index]),
            .cfg_agc_target (cfg_agc_target[index]),
            .cfg_iq_freeze  (cfg_iq_freeze[index]),
            .cfg_iq_zero    (cfg_iq_zero[index]),
            .rec_valid    (rec_valid[index]),
            .rec_data     (rec_data[index]),
            .rec_full     (rec_full[index]),
            .gain_word    (branch_gain[index]),
            .gain_strobe  (branch_gain_strobe[index]),
            .lock_state   (lock_state[index]),
            .freq_word    (freq_word[index]),
            .loss_event   (loss_event[index]),
            .restart_count (restart_count[index]),
            .slip_count    (slip_count[index]),
            .pilot_snr     (pilot_snr[index]),
            .iq_gain       (iq_gain[index]),
            .iq_phase      (iq_phase[index]),
            .dc_i          (dc_i[index]),
            .dc_q          (dc_q[index])
        );

        // Inside the branch's block, so the floorplan keeps the buffer in
        // the branch's region beside its capture unit
        snapshot_buffer snapshot_buffer (
            .clk_dp        (clk_dp),
            .smp_valid     (smp_valid[index]),
            .smp_disc      (smp_disc[index]),
            .smp_i         (smp_i[index]),
            .smp_q         (smp_q[index]),
            .write_enable  (snap_write_enable[index]),
            .write_address (snap_write_pointer[index]),
            .clk_host      (clk_host),
            .read_address  (snap_read_pointer),
            .read_data     (snap_entry[index])
        );
    end

    // Gain pins
    logic [3:0] gain_strobe_late;

    // The word leaves straight from the AGC's register and the strobe one
    // register later, stretched to two cycles, so the slow LVCMOS33 pins
    // give the gain stage a cycle of setup and of hold. The strobe keeps
    // the timing on which the step landing budget rests.
    assign gain_word = branch_gain;

    always_ff @(posedge clk_dp) begin
        gain_strobe_late <= branch_gain_strobe;
        gain_strobe      <= branch_gain_strobe | gain_strobe_late;
    end

    // ------------------------------------------------------------------------
    // Combiner, framer and transmitter
    // ------------------------------------------------------------------------

    logic [1:0]       cfg_mod;
    logic             cmb_guard64;
    logic [3:0]       cmb_enable;
    logic             hdr_valid;
    logic [15:0]      hdr_count;
    logic [1:0]       hdr_mod;
    logic             hdr_guard;
    logic [3:0]       hdr_mask;
    logic [15:0]      hdr_scale;
    logic             soft_valid;
    logic [31:0]      soft_data;
    logic             tlr_valid;
    logic [3:0]       tlr_drop;
    logic [3:0][9:0]  tlr_first;
    logic [3:0][6:0]  fifo_peak;
    logic             fifo_overflow;
    logic             framer_overflow;
    logic [15:0]      link_data;
    logic [3:0]       link_frame;
    logic             frame_sent;
    logic             fill_sent;

    combiner #(
        .QAM256 (QAM256)
    ) combiner (
        .clk_dp          (clk_dp),
        .rst_branch      (rst_datapath),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_full        (rec_full),
        .clk_cmb         (clk_cmb),
        .rst_cmb         (rst_combiner),
        .cfg_mod         (cfg_mod),
        .cfg_guard64     (cmb_guard64),
        .cfg_enable      (cmb_enable),
        .hdr_valid       (hdr_valid),
        .hdr_count       (hdr_count),
        .hdr_mod         (hdr_mod),
        .hdr_guard       (hdr_guard),
        .hdr_mask        (hdr_mask),
        .hdr_scale       (hdr_scale),
        .soft_valid      (soft_valid),
        .soft_data       (soft_data),
        .tlr_valid       (tlr_valid),
        .tlr_drop        (tlr_drop),
        .tlr_first       (tlr_first),
        .fifo_peak       (fifo_peak),
        .fifo_overflow   (fifo_overflow)
    );

    framer framer (
        .clk_cmb    (clk_cmb),
        .rst_cmb    (rst_framer_cmb),
        .hdr_valid  (hdr_valid),
        .hdr_count  (hdr_count),
        .hdr_mod    (hdr_mod),
        .hdr_guard  (hdr_guard),
        .hdr_mask   (hdr_mask),
        .hdr_scale  (hdr_scale),
        .soft_valid (soft_valid),
        .soft_data  (soft_data),
        .tlr_valid  (tlr_valid),
        .tlr_drop   (tlr_drop),
        .tlr_first  (tlr_first),
        .overflow   (framer_overflow),
        .clk_tx     (clk_tx),
        .rst_tx     (rst_framer_tx),
        .link_data  (link_data),
        .link_frame (link_frame),
        .frame_sent (frame_sent),
        .fill_sent  (fill_sent)
    );

    lvds_tx lvds_tx (
        .clk_tx      (clk_tx),
        .clk_tx_edge (clk_tx_edge),
        .rst_tx      (rst_gearbox),
        .link_data   (link_data),
        .link_frame  (link_frame),
        .tx_data     (tx_data),
        .tx_clk      (tx_clk),
        .tx_frame    (tx_frame),
        .tx_eclk_stop(tx_eclk_stop)
    );

    // ------------------------------------------------------------------------
    // Host port
    // ------------------------------------------------------------------------

    logic spi_miso_data;
    logic spi_miso_oe;
    logic irq;

    logic        snap_select;
    logic [2:0]  snap_address;
    logic        snap_write;
    logic [15:0] snap_write_data;
    logic        snap_taken;
    logic [15:0] snap_read_data;
    logic        snap_full_event;

    host #(
        .LANE_DELAY_RESET (capture_pkg::tap_reset())
    ) host (
        .clk_host            (clk_host),
        .rst_host            (rst_host),
        .spi_sclk            (spi_sclk),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso_data),
        .spi_miso_oe         (spi_miso_oe),
        .irq                 (irq),
        .clk_dp              (clk_dp),
        .rst_dp              (rst_dp),
        .dp_guard64          (cfg_guard64),
        .dp_early            (cfg_early),
        .dp_enable           (cfg_enable),
        .dp_gain             (cfg_gain),
        .dp_lock_state       (lock_state),
        .dp_freq_word        (freq_word),
        .dp_loss_event       (loss_event),
        .dp_fill_level       (fill_level),
        .dp_fill_alarm       (fill_alarm),
        .dp_agc_auto         (cfg_agc_auto),
        .dp_agc_target       (cfg_agc_target),
        .dp_iq_freeze        (cfg_iq_freeze),
        .dp_iq_zero          (cfg_iq_zero),
        .dp_gain_code        (branch_gain),
        .dp_restart_count    (restart_count),
        .dp_slip_count       (slip_count),
        .dp_pilot_snr        (pilot_snr),
        .dp_iq_gain          (iq_gain),
        .dp_iq_phase         (iq_phase),
        .dp_dc_i             (dc_i),
        .dp_dc_q             (dc_q),
        .dp_branch_reset     (rst_datapath),
        .clk_cmb             (clk_cmb),
        .rst_cmb             (rst_cmb),
        .cmb_mod             (cfg_mod),
        .cmb_guard64         (cmb_guard64),
        .cmb_enable          (cmb_enable),
        .cmb_hdr_valid       (hdr_valid),
        .cmb_hdr_count       (hdr_count),
        .cmb_hdr_mask        (hdr_mask),
        .cmb_hdr_scale       (hdr_scale),
        .cmb_tlr_valid       (tlr_valid),
        .cmb_tlr_drop        (tlr_drop),
        .cmb_fifo_peak       (fifo_peak),
        .cmb_fifo_overflow   (fifo_overflow),
        .cmb_framer_overflow (framer_overflow),
        .clk_tx              (clk_tx),
        .rst_tx              (rst_tx),
        .tx_frame_sent       (frame_sent),
        .tx_fill_sent        (fill_sent),
        .lane_delay          (lane_delay),
        .test_pattern        (test_pattern),
        .lane_check          (lane_check),
        .frame_errors        (frame_errors),
        .lane_errors         (lane_errors),
        .snap_select         (snap_select),
        .snap_address        (snap_address),
        .snap_write          (snap_write),
        .snap_write_data     (snap_write_data),
        .snap_taken          (snap_taken),
        .snap_read_data      (snap_read_data),
        .snap_full_event     (snap_full_event),
        .clk_ref             (clk_ref),
        .ref_reset_request   (reset_request),
        .ref_dco_active      (dco_active),
        .ref_pll_a_lock      (pll_a_locked),
        .ref_pll_b_lock      (pll_b_locked)
    );

    // ------------------------------------------------------------------------
    // Snapshot controller
    // ------------------------------------------------------------------------

    logic rst_snapshot;

    reset_pipe snapshot_pipe (.clk(clk_dp), .rst_in(rst_dp), .rst_out(rst_snapshot));

    snapshot snapshot (
        .clk_dp               (clk_dp),
        .rst_dp               (rst_snapshot),
        .time_now             (time_now),
        .loss_event           (loss_event),
        .buffer_write_enable  (snap_write_enable),
        .buffer_write_address (snap_write_pointer),
        .clk_host             (clk_host),
        .rst_host             (rst_host),
        .snap_select          (snap_select),
        .snap_address         (snap_address),
        .snap_write           (snap_write),
        .snap_write_data      (snap_write_data),
        .snap_taken           (snap_taken),
        .snap_read_data       (snap_read_data),
        .snap_full_event      (snap_full_event),
        .buffer_read_address  (snap_read_pointer),
        .buffer_read_data     (snap_entry)
    );

    assign spi_miso = spi_miso_oe ? spi_miso_data : 1'bz;
    assign irq_n    = !irq;

endmodule
