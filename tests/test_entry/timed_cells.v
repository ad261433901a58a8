`timescale 1ns/1ps

// Timed stand-ins for the kit cells that the clock hub names. Each output follows its inputs after
// a transport delay, so a select that turns one product term of the multiplexer off before the
// other turns on shows as a pulse exactly as wide as the gap, where the kit's models, which have
// no delay, would hide it. Each output is also evaluated once at the start, since an input that
// never changes raises no event.

module INVx1_ASAP7_75t_R (
    input  wire  A,
    output logic Y
);
    always begin
        Y <= #0.014 ~A;
        @(A);
    end
endmodule

module INVx2_ASAP7_75t_R (
    input  wire  A,
    output logic Y
);
    always begin
        Y <= #0.011 ~A;
        @(A);
    end
endmodule

module BUFx2_ASAP7_75t_R (
    input  wire  A,
    output logic Y
);
    always begin
        Y <= #0.016 A;
        @(A);
    end
endmodule

module AO22x2_ASAP7_75t_R (
    input  wire  A1,
    input  wire  A2,
    input  wire  B1,
    input  wire  B2,
    output logic Y
);
    always begin
        Y <= #0.021 (A1 & A2) | (B1 & B2);
        @(A1 or A2 or B1 or B2);
    end
endmodule
