// ============================================================================
// solver_vectors.sv : working vectors behind per-word clock gates
// ============================================================================

module solver_vectors
    import solver_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic [3:0]                 clk_vec,
    input  logic                       scan_enable,
    input  logic [LANES-1:0][47:0]     write_data,
    input  logic [7:0][15:0]           write_strobe,
    output logic [7:0][15:0][47:0]     vectors
);

    // Element j of every order takes the bus of lane j mod LANES. A word holds
    // its value by its gate, so the flops have no hold multiplexer.
    for (genvar k = 0; k < 8; k++) begin : g_order
        for (genvar j = 0; j < 16; j++) begin : g_element
            logic        gated_clock;
            logic [47:0] word;

            clock_gate u_gate (
                .clk     (clk_vec[vector_group(16 * k + j)]),
                .en      (write_strobe[k][j]),
                .test_en (scan_enable),
                .gclk    (gated_clock)
            );

            always_ff @(posedge gated_clock) begin
                word <= write_data[j % LANES];
            end

            assign vectors[k][j] = word;
        end
    end

endmodule
