// ====================================================================
// TIELOx1_ASAP7_75t_L.v   Simulation model of the kit's low tie
// ====================================================================

module TIELOx1_ASAP7_75t_L (
    output wire L
);

    assign L = 1'b0;

endmodule
