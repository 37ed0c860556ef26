// ============================================================================
// tdic_revision.v : revision bits from named tie cells
// ============================================================================

module tdic_revision (
    output wire [7:0] major,
    output wire [7:0] minor
);

    // One tie cell per bit, kept by name through synthesis and layout, so a
    // revision is changed by moving one connection per bit in the lower
    // metals. The value is MAJOR 0x01, MINOR 0x02.
    sg13g2_tielo u_minor0 (.L_LO(minor[0]));
    sg13g2_tiehi u_minor1 (.L_HI(minor[1]));
    sg13g2_tielo u_minor2 (.L_LO(minor[2]));
    sg13g2_tielo u_minor3 (.L_LO(minor[3]));
    sg13g2_tielo u_minor4 (.L_LO(minor[4]));
    sg13g2_tielo u_minor5 (.L_LO(minor[5]));
    sg13g2_tielo u_minor6 (.L_LO(minor[6]));
    sg13g2_tielo u_minor7 (.L_LO(minor[7]));

    sg13g2_tiehi u_major0 (.L_HI(major[0]));
    sg13g2_tielo u_major1 (.L_LO(major[1]));
    sg13g2_tielo u_major2 (.L_LO(major[2]));
    sg13g2_tielo u_major3 (.L_LO(major[3]));
    sg13g2_tielo u_major4 (.L_LO(major[4]));
    sg13g2_tielo u_major5 (.L_LO(major[5]));
    sg13g2_tielo u_major6 (.L_LO(major[6]));
    sg13g2_tielo u_major7 (.L_LO(major[7]));

endmodule
