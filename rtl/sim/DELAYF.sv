// ===========================================================================
// DELAYF.sv : behavioural model of the input delay line
// ===========================================================================

`timescale 1ns / 1ps

// Simulation model only. Blocking and timed assignments order events inside
// one time step, and vendor parameters without effect are kept for the port
// and parameter list.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */

module DELAYF #(
    parameter         DEL_MODE  = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

    localparam realtime TAP = 0.025;
    localparam integer  LAST_TAP = 127;

    integer taps = DEL_VALUE;

    // LOADN low reloads the parameter, each MOVE rising edge steps one tap
    // (DIRECTION 0 adds delay), and the count stops at either end.
    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            taps = DEL_VALUE;
        else if (DIRECTION == 1'b0 && taps < LAST_TAP)
            taps = taps + 1;
        else if (DIRECTION == 1'b1 && taps > 0)
            taps = taps - 1;
    end

    assign CFLAG = (DIRECTION == 1'b0) ? (taps == LAST_TAP) : (taps == 0);

    // Every edge of A travels on its own, so an edge is never lost while an
    // earlier one is in flight. Verilator suspends the process for the delay
    // of an intra-assignment delay, which above 69 taps dropped edges at
    // 576 Mb/s.
    task automatic launch(input logic level, input realtime wait_time);
        fork
            begin
                #(wait_time) Z = level;
            end
        join_none
    endtask

    initial Z = A;

    always @(A)
        launch(A, taps * TAP);

endmodule
