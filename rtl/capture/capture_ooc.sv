// ============================================================================
// capture_ooc.sv : timing harness for one ADC capture
// ============================================================================

module capture_ooc (
    input  logic       dco,
    input  logic       fco,
    input  logic [3:0] lane,
    input  logic       clk_ref,
    input  logic       clk_dp,
    input  logic       clk_host,
    input  logic       stop_request,
    input  logic       divider_request,
    input  logic       reset_rx,
    input  logic       reset_branch,
    input  logic       reset_host,
    input  logic       serial_host,
    output logic       dp_check,
    output logic       host_check
);

    // Host inputs come from a scan chain in clk_host and every output is
    // folded into one pin per domain, so all paths start and end at
    // flip-flops as they would in the device
    localparam int HOST_CHAIN = 48;

    logic                  eclk_stop;
    logic                  div_reset;
    logic                  rst_rx;
    logic                  rst_branch;
    logic                  rst_host;
    logic [HOST_CHAIN-1:0] host_chain;

    always_ff @(posedge clk_ref) begin
        eclk_stop <= stop_request;
        div_reset <= divider_request;
        rst_rx    <= reset_rx;
    end

    always_ff @(posedge clk_dp)
        rst_branch <= reset_branch;

    always_ff @(posedge clk_host) begin
        rst_host   <= reset_host;
        host_chain <= {host_chain[HOST_CHAIN-2:0], serial_host};
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic             clk_rx;
    /* verilator lint_on UNUSEDSIGNAL */
    logic             smp_valid;
    logic             smp_disc;
    logic [11:0]      smp_i;
    logic [11:0]      smp_q;
    logic [9:0]       fill_level;
    logic             fill_alarm;
    logic             loss;
    logic [15:0]      frame_errors;
    logic [3:0][15:0] lane_errors;

    capture #(
        .BRANCH (1)
    ) u_capture (
        .dco          (dco),
        .fco          (fco),
        .lane         (lane),
        .clk_ref      (clk_ref),
        .eclk_stop    (eclk_stop),
        .div_reset    (div_reset),
        .rst_rx       (rst_rx),
        .clk_rx       (clk_rx),
        .clk_dp       (clk_dp),
        .rst_branch   (rst_branch),
        .smp_valid    (smp_valid),
        .smp_disc     (smp_disc),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .fill_level   (fill_level),
        .fill_alarm   (fill_alarm),
        .loss         (loss),
        .clk_host     (clk_host),
        .rst_host     (rst_host),
        .lane_delay   (host_chain[34:0]),
        .test_pattern (host_chain[46:35]),
        .lane_check   (host_chain[47]),
        .frame_errors (frame_errors),
        .lane_errors  (lane_errors)
    );

    always_ff @(posedge clk_dp)
        dp_check <= ^{smp_valid, smp_disc, smp_i, smp_q, fill_level, fill_alarm, loss};

    always_ff @(posedge clk_host)
        host_check <= ^{frame_errors, lane_errors};

endmodule
