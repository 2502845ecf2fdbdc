// ====================================================================
// rxw_metal_revision.v   Metal revision field of the ID register
// ====================================================================

module rxw_metal_revision (
    output wire [3:0] revision
);

    // Each bit is driven by a tie cell of its own, which synthesis and
    // layout keep, so that a metal-only change can set the bit by moving
    // its net onto a spare high tie.
    TIELOx1_ASAP7_75t_L u_bit0 (
        .L (revision[0])
    );

    TIELOx1_ASAP7_75t_L u_bit1 (
        .L (revision[1])
    );

    TIELOx1_ASAP7_75t_L u_bit2 (
        .L (revision[2])
    );

    TIELOx1_ASAP7_75t_L u_bit3 (
        .L (revision[3])
    );

endmodule
