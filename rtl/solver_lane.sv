// ============================================================================
// solver_lane.sv : complex multiply-accumulate lane of the solver
// ============================================================================

module solver_lane
    import solver_pkg::*;
#(
    parameter int LANES    = 2,
    parameter int LANE     = 0,
    parameter int ELEMENTS = (16 - LANE + LANES - 1) / LANES,
    parameter int SUMS     = (LANES == 3) ? 2 * ELEMENTS : ELEMENTS,
    parameter int INDEX    = $clog2(ELEMENTS)
) (
    input  logic                              clk,
    input  logic                              rst_n,

    // pipeline stages
    input  op_t                               op_s2,
    input  op_t                               op_s3,
    input  op_t                               op_s4,
    input  op_t                               op_s5,
    input  op_t                               op_s6,
    input  lane_op_t                          lane_s1,
    input  lane_op_t                          lane_s2,
    input  lane_op_t                          lane_s4,
    input  lane_op_t                          lane_s5,

    // operands
    input  logic [63:0]                       word0,
    input  logic [63:0]                       word1,
    input  logic [47:0]                       error_a,
    input  logic [47:0]                       error_b,
    input  logic [47:0]                       d_value,
    input  logic [47:0]                       d_write,
    input  logic [47:0]                       finish_value,
    input  logic [7:0][ELEMENTS-1:0][47:0]    owned,

    // results
    output logic [47:0]                       read_data,
    output logic signed [40:0]                term_re,
    output logic signed [40:0]                term_im,
    output logic [47:0]                       write_data,
    output logic [7:0][ELEMENTS-1:0]          write_strobe
);

    // ------------------------------------------------------------------------
    // Element position within the lane
    // ------------------------------------------------------------------------

    function automatic logic [3:0] local_index(input logic [3:0] element);
        return 4'(int'(element) / LANES);
    endfunction

    // ------------------------------------------------------------------------
    // Read port (s1)
    // ------------------------------------------------------------------------

    // Lanes with fewer elements than the index can name read zeros there.
    logic [INDEX-1:0]                    read_index;
    logic [7:0][(1 << INDEX)-1:0][47:0]  readable;

    always_comb begin
        readable = '0;
        for (int k = 0; k < 8; k++) begin
            for (int m = 0; m < ELEMENTS; m++) begin
                readable[k][m] = owned[k][m];
            end
        end
    end

    assign read_index = INDEX'(local_index(lane_s1.element));

    always_ff @(posedge clk) begin
        read_data <= readable[lane_s1.order][read_index];
    end

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    // Gradient and forward products start in s2 straight from the macro
    // word. Back substitution starts in s3, because d of the row is ready
    // only then, so its factor word and old element are held one stage.
    logic [63:0] word;
    logic [31:0] word_half;
    logic [31:0] factor_s3;
    logic [47:0] carry_s3;
    logic [47:0] carry_s4;
    logic [47:0] carry_s5;
    logic        back_s3;
    logic [31:0] operand_a;
    logic [47:0] operand_b;

    assign word      = lane_s2.source ? word1 : word0;
    assign word_half = lane_s2.half ? word[63:32] : word[31:0];
    assign back_s3   = (op_s3.mode == MODE_BACK);

    always_ff @(posedge clk) begin
        factor_s3 <= word_half;
        carry_s3  <= read_data;
        carry_s4  <= carry_s3;
        carry_s5  <= carry_s4;
    end

    always_comb begin
        if (back_s3) begin
            operand_a = factor_s3;
            operand_b = d_value;
        end else begin
            operand_a = word_half;
            if (op_s2.mode == MODE_GRADIENT) begin
                operand_b = lane_s2.source ? error_b : error_a;
            end else begin
                operand_b = read_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partial products (first multiply stage)
    // ------------------------------------------------------------------------

    // Each 16 x 24 product is split on the 16-bit operand into a signed high
    // byte and an unsigned low byte, so one multiply spans two stages.
    logic signed [23:0] b_re;
    logic signed [23:0] b_im;
    logic signed [31:0] rr_high;
    logic signed [32:0] rr_low;
    logic signed [31:0] ii_high;
    logic signed [32:0] ii_low;
    logic signed [31:0] ri_high;
    logic signed [32:0] ri_low;
    logic signed [31:0] ir_high;
    logic signed [32:0] ir_low;
    logic               conjugate;

    assign b_re = operand_b[23:0];
    assign b_im = operand_b[47:24];

    always_ff @(posedge clk) begin
        rr_high   <= $signed(operand_a[15:8]) * b_re;
        rr_low    <= $signed({1'b0, operand_a[7:0]}) * b_re;
        ii_high   <= $signed(operand_a[31:24]) * b_im;
        ii_low    <= $signed({1'b0, operand_a[23:16]}) * b_im;
        ri_high   <= $signed(operand_a[15:8]) * b_im;
        ri_low    <= $signed({1'b0, operand_a[7:0]}) * b_im;
        ir_high   <= $signed(operand_a[31:24]) * b_re;
        ir_low    <= $signed({1'b0, operand_a[23:16]}) * b_re;
        conjugate <= back_s3 || (op_s2.mode == MODE_GRADIENT);
    end

    // ------------------------------------------------------------------------
    // Complex term (second multiply stage)
    // ------------------------------------------------------------------------

    logic signed [40:0] product_rr;
    logic signed [40:0] product_ii;
    logic signed [40:0] product_ri;
    logic signed [40:0] product_ir;

    assign product_rr = (41'(rr_high) <<< 8) + 41'(rr_low);
    assign product_ii = (41'(ii_high) <<< 8) + 41'(ii_low);
    assign product_ri = (41'(ri_high) <<< 8) + 41'(ri_low);
    assign product_ir = (41'(ir_high) <<< 8) + 41'(ir_low);

    // Gradient and back substitution use the conjugate of the memory word.
    always_ff @(posedge clk) begin
        if (conjugate) begin
            term_re <= product_rr + product_ii;
            term_im <= product_ri - product_ir;
        end else begin
            term_re <= product_rr - product_ii;
            term_im <= product_ri + product_ir;
        end
    end

    // ------------------------------------------------------------------------
    // Gradient sums (s4)
    // ------------------------------------------------------------------------

    // One sum for each lane operation of a channel period. The sums rotate
    // on every operation, so the head always belongs to the operation in s4.
    logic signed [45:0] sums_re [SUMS];
    logic signed [45:0] sums_im [SUMS];
    logic signed [45:0] head_re;
    logic signed [45:0] head_im;

    assign head_re = op_s4.first ? 46'sd0 : sums_re[0];
    assign head_im = op_s4.first ? 46'sd0 : sums_im[0];

    always_ff @(posedge clk) begin
        if (op_s4.valid && op_s4.mode == MODE_GRADIENT && lane_s4.valid) begin
            for (int i = 0; i < SUMS - 1; i++) begin
                sums_re[i] <= sums_re[i + 1];
                sums_im[i] <= sums_im[i + 1];
            end
            sums_re[SUMS - 1] <= head_re + 46'(term_re);
            sums_im[SUMS - 1] <= head_im + 46'(term_im);
        end
    end

    // ------------------------------------------------------------------------
    // Back substitution update (s5)
    // ------------------------------------------------------------------------

    logic [47:0]        update;
    logic signed [23:0] old_re;
    logic signed [23:0] old_im;

    assign old_re = carry_s5[23:0];
    assign old_im = carry_s5[47:24];

    assign update[23:0]  = saturate24(48'(old_re) - 48'(term_re >>> 12));
    assign update[47:24] = saturate24(48'(old_im) - 48'(term_im >>> 12));

    // ------------------------------------------------------------------------
    // Write port (s5, forward results s6)
    // ------------------------------------------------------------------------

    // The bus feeds every element of the lane and the gate enables, so it is
    // registered. Each write lands one cycle after its stage.
    logic        forward_write;
    logic        gradient_write;
    logic        back_write;
    logic [2:0]  next_order;
    logic [3:0]  next_index;
    logic [47:0] next_data;
    logic        write_valid;
    logic [2:0]  write_order;
    logic [3:0]  write_index;

    assign forward_write  = op_s6.valid && op_s6.mode == MODE_FORWARD && op_s6.reciprocal
                            && op_s6.covered && (int'(op_s6.row) % LANES == LANE);
    assign gradient_write = op_s5.valid && op_s5.mode == MODE_GRADIENT && op_s5.last
                            && lane_s5.valid && lane_s5.write;
    assign back_write     = op_s5.valid && op_s5.mode == MODE_BACK
                            && lane_s5.valid && lane_s5.write;

    always_comb begin
        if (forward_write) begin
            next_data  = finish_value;
            next_order = op_s6.order;
            next_index = local_index(op_s6.row);
        end else begin
            next_order = lane_s5.order;
            next_index = local_index(lane_s5.element);
            if (op_s5.mode == MODE_GRADIENT) begin
                next_data = {saturate24(48'(sums_im[SUMS - 1] >>> 15)),
                             saturate24(48'(sums_re[SUMS - 1] >>> 15))};
            end else if (op_s5.reciprocal) begin
                next_data = d_write;
            end else begin
                next_data = update;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= forward_write || gradient_write || back_write;
        end
    end

    always_ff @(posedge clk) begin
        write_data  <= next_data;
        write_order <= next_order;
        write_index <= next_index;
    end

    always_comb begin
        write_strobe = '0;
        for (int m = 0; m < ELEMENTS; m++) begin
            if (write_valid && write_index == 4'(m)) begin
                write_strobe[write_order][m] = 1'b1;
            end
        end
    end

endmodule
