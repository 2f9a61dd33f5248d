// ----------------------------------------------------------------------------
// SDFH.v: fast scan flip-flop model for shift runs
// ----------------------------------------------------------------------------

// The kit model evaluates nine primitives and two tables at every change of
// D, which puts the shift run of the whole netlist past seven minutes, so the
// shift run uses this model. It keeps the function and the unknowns: SE
// unknown selects a value only where D and SI agree, and an edge from 0 to x
// keeps the old value only where it equals the new one.

`timescale 1ns/10ps

module SDFH (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    reg next;

    always @(posedge CLK) begin
        next = ~(SE ? SI : D);
        if (CLK !== 1'b1 && next !== QN) begin
            next = 1'bx;
        end
        if (next !== QN) begin
            QN <= #0.01 next;
        end
    end
endmodule
