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

    // Edges in flight, each with the time it leaves on Z. One process
    // delivers them in order, because Verilator suspends a process for an
    // intra-assignment delay (which dropped edges above 69 taps at 576 Mb/s)
    // and Icarus shares the variables of forked threads in one task.
    realtime due   [$];
    logic    level [$];
    realtime latest = 0.0;
    event    arrived;

    // A reload to a shorter delay could let an edge overtake the one before
    // it, so an edge never leaves before its predecessor.
    always @(A) begin
        latest = ($realtime + taps * TAP > latest) ? $realtime + taps * TAP : latest;
        due.push_back(latest);
        level.push_back(A);
        -> arrived;
    end

    initial begin
        Z = 1'b0;
        forever begin
            if (due.size() == 0)
                @(arrived);
            else begin
                if (due[0] > $realtime)
                    #(due[0] - $realtime);
                Z = level.pop_front();
                void'(due.pop_front());
            end
        end
    end

endmodule
