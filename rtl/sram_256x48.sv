// ============================================================================
// sram_256x48.sv : 256 x 48 macro with read capture register
// ============================================================================

module sram_256x48 (
    input  logic        clk,
    input  logic        men,
    input  logic        wen,
    input  logic [7:0]  addr,
    input  logic [47:0] din,
    output logic [47:0] dout,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic [7:0]  bist_addr,
    input  logic [47:0] bist_din,
    output logic [47:0] bist_dout
);

    logic [47:0] macro_dout;
    logic [47:0] read_q;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (men & ~wen),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_men & ~bist_wen),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({48{1'b1}})
    );

    // The macro output is only valid late in the cycle after the read, so it
    // is registered here with nothing in front of the flop.
    always_ff @(posedge clk) begin
        read_q <= macro_dout;
    end

    assign dout      = read_q;
    assign bist_dout = read_q;

endmodule
