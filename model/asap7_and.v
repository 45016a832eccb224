//------------------------------------------------------------------------------
// asap7_and.v  Behavioural model of the kit AND cell of the clamps
//------------------------------------------------------------------------------
module AND2x2_ASAP7_75t_R (
    output wire Y,
    input  wire A,
    input  wire B
);

    assign Y = A & B;

endmodule
