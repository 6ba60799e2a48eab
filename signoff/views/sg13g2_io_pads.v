// ============================================================================
// sg13g2_io_pads.v : behavioural models of the pad ring's I/O cells
// ============================================================================

// The kit's own models declare every pad pin inout, which a port of the chip
// that is an input cannot drive. These models give the signal pads the
// direction of their Liberty views, and leave the supply pins open.

// ---------------------------------------------------------------- signal pads
module sg13g2_IOPadIn (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire c2p,
    output wire pad
);
    assign pad = c2p;
endmodule

// ---------------------------------------------------------------- supply pads
module sg13g2_IOPadVdd (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);
endmodule

module sg13g2_IOPadVss (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);
endmodule

module sg13g2_IOPadIOVdd (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);
endmodule

module sg13g2_IOPadIOVss (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss
);
endmodule
