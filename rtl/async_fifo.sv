// ============================================================================
// async_fifo.sv : 16 x 17 FIFO from the sample domain to core
// ============================================================================

module async_fifo (
    // write side, sample domain
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_en,
    input  logic [16:0] wr_data,
    output logic        wr_full,
    input  logic        wr_overflow,

    // read side, core domain
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_en,
    output logic [16:0] rd_data,
    output logic        rd_empty,
    output logic        rd_overflow
);

    logic [16:0] storage [16];

    logic [4:0] wr_bin_q;
    logic [4:0] wr_gray_q;
    logic [4:0] rd_bin_q;
    logic [4:0] rd_gray_q;
    logic [4:0] rd_gray_wr;
    logic [4:0] wr_gray_rd;
    logic [4:0] wr_bin_next;
    logic [4:0] rd_bin_next;

    logic overflow_toggle_q;
    logic overflow_toggle_rd;
    logic overflow_seen_q;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    assign wr_full     = (wr_gray_q == {~rd_gray_wr[4:3], rd_gray_wr[2:0]});
    assign wr_bin_next = wr_bin_q + 5'd1;

    always_ff @(posedge wr_clk) begin
        if (wr_en && !wr_full) begin
            storage[wr_bin_q[3:0]] <= wr_data;
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin_q  <= 5'd0;
            wr_gray_q <= 5'd0;
        end else if (wr_en && !wr_full) begin
            wr_bin_q  <= wr_bin_next;
            wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            overflow_toggle_q <= 1'b0;
        end else if (wr_overflow) begin
            overflow_toggle_q <= ~overflow_toggle_q;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < 5; i++) begin : g_sync
        sync_2ff u_rd_to_wr (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray_q[i]),
            .q     (rd_gray_wr[i])
        );

        sync_2ff u_wr_to_rd (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray_q[i]),
            .q     (wr_gray_rd[i])
        );
    end

    sync_2ff u_overflow_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (overflow_toggle_q),
        .q     (overflow_toggle_rd)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    assign rd_empty    = (rd_gray_q == wr_gray_rd);
    assign rd_bin_next = rd_bin_q + 5'd1;
    assign rd_data     = storage[rd_bin_q[3:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin_q  <= 5'd0;
            rd_gray_q <= 5'd0;
        end else if (rd_en && !rd_empty) begin
            rd_bin_q  <= rd_bin_next;
            rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            overflow_seen_q <= 1'b0;
        end else begin
            overflow_seen_q <= overflow_toggle_rd;
        end
    end

    assign rd_overflow = overflow_toggle_rd ^ overflow_seen_q;

endmodule
