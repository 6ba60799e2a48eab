// ============================================================================
// solver_amp.sv : amplitude update walk and u_amp requests
// ============================================================================

module solver_amp
    import solver_pkg::*;
#(
    parameter int SLOTS = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    flush,

    // final elements
    input  logic                    start,
    input  logic [7:0]              ready,
    input  logic [7:0]              covered,
    input  logic                    push,
    input  logic [47:0]             landing,
    input  logic [7:0][15:0][47:0]  vectors,

    // update settings
    input  logic [7:0]              bank,
    input  logic [15:0]             mu,
    input  logic [4:0]              leak,

    // amplitude memory requests
    output logic                    amp_req,
    output logic                    amp_we,
    output logic [7:0]              amp_addr,
    output logic [47:0]             amp_wdata,
    input  logic                    amp_gnt,
    input  logic [47:0]             amp_dout,

    // status
    output logic                    write_done,
    output logic                    idle
);

    localparam int SLOT_POINTER = $clog2(SLOTS);

    // ------------------------------------------------------------------------
    // Final elements
    // ------------------------------------------------------------------------

    // d stays in the working vector until the solve ends, so the update reads
    // it from there and back substitution never waits for u_amp. An element
    // read in the cycle its lane write lands is taken from the lane bus.
    logic        landed;
    logic [7:0]  waiting;
    logic [3:0]  head_row;
    logic [2:0]  head_order;
    logic [2:0]  next_order;
    logic [7:0]  above;
    logic [47:0] head_value;

    function automatic logic [2:0] lowest(input logic [7:0] mask);
        lowest = '0;
        for (int k = 7; k >= 0; k--) begin
            if (mask[k]) begin
                lowest = 3'(k);
            end
        end
    endfunction

    // walk order of back substitution: rows down, covered orders up
    assign above      = covered & ~((8'd2 << head_order) - 8'd1);
    assign next_order = (above != '0) ? lowest(above) : lowest(covered);
    assign head_value = (landed && waiting == 8'd1) ? landing : vectors[head_order][head_row];

    // ------------------------------------------------------------------------
    // Request selection
    // ------------------------------------------------------------------------

    logic [7:0]              write_address [SLOTS];
    logic [47:0]             write_value   [SLOTS];
    logic [SLOT_POINTER-1:0] write_head;
    logic [SLOT_POINTER-1:0] write_tail;
    logic [SLOT_POINTER:0]   write_count;
    logic                    stage1_valid;
    logic                    stage2_valid;
    logic                    stage3_valid;
    logic [SLOT_POINTER+1:0] in_flight;
    logic                    read_allowed;
    logic                    read_grant;
    logic                    write_grant;

    // Reads are limited so that every result finds a place in the write queue.
    assign in_flight    = (SLOT_POINTER+2)'(stage1_valid) + (SLOT_POINTER+2)'(stage2_valid)
                        + (SLOT_POINTER+2)'(stage3_valid) + (SLOT_POINTER+2)'(write_count);
    assign read_allowed = (waiting != '0) && (in_flight < (SLOT_POINTER+2)'(SLOTS));

    assign amp_we    = (write_count != '0);
    assign amp_req   = !flush && (amp_we || read_allowed);
    assign amp_addr  = amp_we ? write_address[write_head]
                              : {bank[head_order], head_order, head_row};
    assign amp_wdata = write_value[write_head];

    assign read_grant  = amp_req && amp_gnt && !amp_we;
    assign write_grant = amp_req && amp_gnt && amp_we;
    assign write_done  = write_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landed     <= 1'b0;
            waiting    <= '0;
            head_row   <= '0;
            head_order <= '0;
        end else if (flush) begin
            landed     <= 1'b0;
            waiting    <= '0;
        end else begin
            landed  <= push;
            waiting <= waiting + 8'(push) - 8'(read_grant);
            if (start) begin
                head_row   <= 4'd15;
                head_order <= lowest(ready);
            end else if (read_grant) begin
                head_order <= next_order;
                if (above == '0) begin
                    head_row <= head_row - 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update pipeline
    // ------------------------------------------------------------------------

    // Stage 1 forms the step term in two halves of mu, stage 2 adds them and
    // shifts the amplitude that arrives then, stage 3 gives the new value.
    logic [2:0]         stage1_order;
    logic [3:0]         stage1_element;
    logic [47:0]        stage1_value;
    logic [2:0]         stage2_order;
    logic [3:0]         stage2_element;
    logic [2:0]         stage3_order;
    logic [3:0]         stage3_element;
    logic signed [32:0] re_high;
    logic signed [32:0] re_low;
    logic signed [32:0] im_high;
    logic signed [32:0] im_low;
    logic signed [40:0] step_re;
    logic signed [40:0] step_im;
    logic signed [23:0] step3_re;
    logic signed [23:0] step3_im;
    logic signed [23:0] arrived_re;
    logic signed [23:0] arrived_im;
    logic signed [23:0] old_re;
    logic signed [23:0] old_im;
    logic signed [23:0] leak_re;
    logic signed [23:0] leak_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else if (flush) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= read_grant;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    assign step_re    = (41'(re_high) <<< 8) + 41'(re_low);
    assign step_im    = (41'(im_high) <<< 8) + 41'(im_low);
    assign arrived_re = amp_dout[23:0];
    assign arrived_im = amp_dout[47:24];

    always_ff @(posedge clk) begin
        if (read_grant) begin
            stage1_order   <= head_order;
            stage1_element <= head_row;
            stage1_value   <= head_value;
        end

        re_high        <= $signed(stage1_value[23:0]) * $signed({1'b0, mu[15:8]});
        re_low         <= $signed(stage1_value[23:0]) * $signed({1'b0, mu[7:0]});
        im_high        <= $signed(stage1_value[47:24]) * $signed({1'b0, mu[15:8]});
        im_low         <= $signed(stage1_value[47:24]) * $signed({1'b0, mu[7:0]});
        stage2_order   <= stage1_order;
        stage2_element <= stage1_element;

        // amplitude arrives two cycles after the granted read
        step3_re       <= 24'(step_re >>> 16);
        step3_im       <= 24'(step_im >>> 16);
        old_re         <= arrived_re;
        old_im         <= arrived_im;
        leak_re        <= (leak == 5'd0) ? 24'sd0 : (arrived_re >>> leak);
        leak_im        <= (leak == 5'd0) ? 24'sd0 : (arrived_im >>> leak);
        stage3_order   <= stage2_order;
        stage3_element <= stage2_element;
    end

    // ------------------------------------------------------------------------
    // New amplitude (stage 3)
    // ------------------------------------------------------------------------

    logic [47:0] result;

    assign result[23:0]  = saturate24(48'(old_re) - 48'(leak_re) - 48'(step3_re));
    assign result[47:24] = saturate24(48'(old_im) - 48'(leak_im) - 48'(step3_im));

    // ------------------------------------------------------------------------
    // Write queue
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (stage3_valid) begin
            write_address[write_tail] <= {~bank[stage3_order], stage3_order, stage3_element};
            write_value[write_tail]   <= result;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_head  <= '0;
            write_tail  <= '0;
            write_count <= '0;
        end else if (flush) begin
            write_head  <= '0;
            write_tail  <= '0;
            write_count <= '0;
        end else begin
            if (stage3_valid) begin
                write_tail <= SLOT_POINTER'(write_tail + 1'b1);
            end
            if (write_grant) begin
                write_head <= SLOT_POINTER'(write_head + 1'b1);
            end
            write_count <= write_count + (SLOT_POINTER+1)'(stage3_valid) - (SLOT_POINTER+1)'(write_grant);
        end
    end

    assign idle = (waiting == '0) && !stage1_valid && !stage2_valid && !stage3_valid
                  && (write_count == '0);

endmodule
