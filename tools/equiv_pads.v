// ============================================================================
// equiv_pads.v : pad cells as wires for eqcheck
// ============================================================================

// eqcheck takes the kit's pad cells for boxes, which would cut the test pins
// off from the core and leave test_mode free inside. Both designs read these
// models in their place, so the pins held in the job reach the logic.

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);
    assign pad = c2p;
endmodule

// ---------------------------------------------------------------- supply pads
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
