// ============================================================================
// order_extract.sv : order correlation, averaging and u_err port
// ============================================================================

module order_extract
    import narmada_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,

    input  logic [7:0][6:0] harm,
    input  logic [2:0]      avg,
    input  logic            mark,

    input  logic            extract_start,
    input  logic            extract_buffer,
    output logic            ab_rd,
    output logic            ab_rd_buffer,
    output logic [9:0]      ab_rd_addr,
    input  logic [63:0]     ab_rd_data,

    input  logic            err_rd,
    input  logic [7:0]      err_rd_addr,
    input  logic [7:0]      grad_done,

    output logic            err_men,
    output logic            err_wen,
    output logic [7:0]      err_addr,
    output logic [47:0]     err_din,
    input  logic [47:0]     err_dout,

    input  logic            bist_hold,
    input  logic            bist_end,
    output logic            extract_idle,
    output logic            err_clear_done,
    output logic            alarm_extract_overrun
);

    function automatic logic signed [23:0] sat24(input logic signed [38:0] value);
        if (value > 39'sd8388607) begin
            sat24 = 24'sh7FFFFF;
        end else if (value < -39'sd8388608) begin
            sat24 = 24'sh800000;
        end else begin
            sat24 = value[23:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Settings taken at the mark
    // ------------------------------------------------------------------------

    logic [6:0] harmonic [8];
    logic [2:0] shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int order = 0; order < 8; order++) begin
                harmonic[order] <= '0;
            end
            shift <= '0;
        end else if (mark) begin
            for (int order = 0; order < 8; order++) begin
                harmonic[order] <= harm[order];
            end
            shift <= avg;
        end
    end

    // ------------------------------------------------------------------------
    // Abandon and start
    // ------------------------------------------------------------------------

    logic       issue_active;
    logic [1:0] groups_open;
    logic       running;
    logic       abandon;
    logic       clearing;
    logic       start;

    assign running = issue_active || (groups_open != 2'd0);
    assign abandon = (mark && running) || bist_hold;
    assign start   = extract_start && !clearing && !bist_hold;

    // ------------------------------------------------------------------------
    // Angle buffer reads
    // ------------------------------------------------------------------------

    logic [2:0] issue_order;
    logic [2:0] issue_group;
    logic [6:0] issue_point;
    logic [6:0] issue_index;
    logic       issue_buffer;
    logic       issue_go;
    logic       group_begin;

    // A group starts only while at most one other waits for its write-back,
    // so a write held off by the gradient stalls the reads instead of the sums.
    assign issue_go = issue_active && !abandon && ((issue_point != 7'd0) || (groups_open != 2'd2));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_order  <= '0;
            issue_group  <= '0;
            issue_point  <= '0;
            issue_index  <= '0;
            issue_buffer <= 1'b0;
        end else if (abandon) begin
            issue_active <= 1'b0;
        end else if (start) begin
            issue_active <= 1'b1;
            issue_order  <= '0;
            issue_group  <= '0;
            issue_point  <= '0;
            issue_index  <= '0;
            issue_buffer <= extract_buffer;
        end else if (issue_go) begin
            issue_point <= issue_point + 7'd1;
            issue_index <= issue_index + harmonic[issue_order];
            if (issue_point == 7'd127) begin
                issue_index <= '0;
                issue_group <= issue_group + 3'd1;
                if (issue_group == 3'd7) begin
                    issue_order <= issue_order + 3'd1;
                    if (issue_order == 3'd7) begin
                        issue_active <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Correlation pipeline
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       first;
        logic       last;
        logic [6:0] index;
        logic [2:0] order;
        logic [2:0] group;
    } tag_t;

    tag_t               read_tag;
    tag_t               wait_tag;
    tag_t               data_tag;
    logic               sample_first;
    logic               sample_last;
    logic [2:0]         sample_order;
    logic [2:0]         sample_group;
    logic               product_first;
    logic               product_last;
    logic [2:0]         product_order;
    logic [2:0]         product_group;
    logic               wait_valid;
    logic               data_valid;
    logic               sample_valid;
    logic               product_valid;

    logic signed [15:0] sample     [4];
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [31:0] product_re [4];
    logic signed [31:0] product_im [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ab_rd         <= 1'b0;
            ab_rd_buffer  <= 1'b0;
            ab_rd_addr    <= '0;
            read_tag      <= '0;
            wait_tag      <= '0;
            data_tag      <= '0;
            sample_first  <= 1'b0;
            sample_last   <= 1'b0;
            sample_order  <= '0;
            sample_group  <= '0;
            product_first <= 1'b0;
            product_last  <= 1'b0;
            product_order <= '0;
            product_group <= '0;
            wait_valid    <= 1'b0;
            data_valid    <= 1'b0;
            sample_valid  <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            // read request
            ab_rd          <= issue_go;
            ab_rd_buffer   <= issue_buffer;
            ab_rd_addr     <= {issue_point, issue_group};
            read_tag.first <= (issue_point == 7'd0);
            read_tag.last  <= (issue_point == 7'd127);
            read_tag.index <= issue_index;
            read_tag.order <= issue_order;
            read_tag.group <= issue_group;

            // macro latency
            wait_valid <= ab_rd && !abandon;
            wait_tag   <= read_tag;
            data_valid <= wait_valid && !abandon;
            data_tag   <= wait_tag;

            // samples, then products
            sample_valid  <= data_valid && !abandon;
            sample_first  <= data_tag.first;
            sample_last   <= data_tag.last;
            sample_order  <= data_tag.order;
            sample_group  <= data_tag.group;
            product_valid <= sample_valid && !abandon;
            product_first <= sample_first;
            product_last  <= sample_last;
            product_order <= sample_order;
            product_group <= sample_group;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            sample[lane]     <= signed'(ab_rd_data[16*lane +: 16]);
            product_re[lane] <= sample[lane] * cosine;
            product_im[lane] <= sample[lane] * sine;
        end
        cosine <= cosine_value(data_tag.index);
        sine   <= sine_value(data_tag.index);
    end

    // ------------------------------------------------------------------------
    // Exact sums
    // ------------------------------------------------------------------------

    logic signed [37:0] sum_re [4];
    logic signed [37:0] sum_im [4];
    logic               sums_complete;
    logic [2:0]         sums_order;
    logic [2:0]         sums_group;

    logic               result_valid;
    logic [2:0]         result_order;
    logic [2:0]         result_group;
    logic signed [23:0] result_re [4];
    logic signed [23:0] result_im [4];
    logic               transfer;

    assign transfer = sums_complete && !result_valid;

    always_ff @(posedge clk) begin
        if (product_valid) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (product_first) begin
                    sum_re[lane] <= 38'(product_re[lane]);
                    sum_im[lane] <= 38'(product_im[lane]);
                end else begin
                    sum_re[lane] <= sum_re[lane] + 38'(product_re[lane]);
                    sum_im[lane] <= sum_im[lane] + 38'(product_im[lane]);
                end
            end
        end
        if (transfer) begin
            for (int lane = 0; lane < 4; lane++) begin
                result_re[lane] <= sat24(39'(sum_re[lane]) >>> 14);
                result_im[lane] <= sat24((-39'(sum_im[lane])) >>> 14);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write-back and clear
    // ------------------------------------------------------------------------

    logic [2:0]         reads_issued;
    logic [2:0]         reads_arrived;
    logic [2:0]         writes_done;
    logic [1:0]         arrive_delay_valid;
    logic [1:0]         arrive_index [2];
    logic signed [23:0] average_re [4];
    logic signed [23:0] average_im [4];

    logic [7:0]         clear_addr;
    logic               clear_want;
    logic               read_want;
    logic               write_want;
    logic               own_valid;
    logic               own_write;
    logic [7:0]         own_addr;
    logic [47:0]        own_data;
    logic               own_go;
    logic               group_end;

    assign clear_want = clearing && !bist_hold;
    assign read_want  = result_valid && !reads_issued[2];
    assign write_want = result_valid && (writes_done != reads_arrived);

    always_comb begin
        own_write = 1'b1;
        own_addr  = clear_addr;
        own_data  = '0;
        if (!clear_want) begin
            if (read_want) begin
                own_write = 1'b0;
                own_addr  = {result_order, result_group, reads_issued[1:0]};
            end else begin
                own_addr  = {result_order, result_group, writes_done[1:0]};
                own_data  = {average_im[writes_done[1:0]], average_re[writes_done[1:0]]};
            end
        end
    end

    assign own_valid     = clear_want || ((read_want || write_want) && !abandon);
    assign own_go        = own_valid && !err_rd && (!own_write || grad_done[own_addr[7:5]]);
    assign group_end     = own_go && !clear_want && own_write && (writes_done == 3'd3);
    assign group_begin   = issue_go && (issue_point == 7'd0);

    // The gradient's read always takes the cycle, and the own access waits.
    assign err_men  = err_rd || own_go;
    assign err_wen  = !err_rd && own_go && own_write;
    assign err_addr = err_rd ? err_rd_addr : own_addr;
    assign err_din  = own_data;

    // averaging
    logic [1:0]         arrive_lane;
    logic signed [23:0] stored_re;
    logic signed [23:0] stored_im;
    logic signed [24:0] delta_re;
    logic signed [24:0] delta_im;
    logic signed [23:0] next_re;
    logic signed [23:0] next_im;

    assign arrive_lane = arrive_index[1];
    assign stored_re   = signed'(err_dout[23:0]);
    assign stored_im   = signed'(err_dout[47:24]);
    assign delta_re    = 25'(result_re[arrive_lane]) - 25'(stored_re);
    assign delta_im    = 25'(result_im[arrive_lane]) - 25'(stored_im);
    assign next_re     = 24'(25'(stored_re) + (delta_re >>> shift));
    assign next_im     = 24'(25'(stored_im) + (delta_im >>> shift));

    always_ff @(posedge clk) begin
        if (arrive_delay_valid[1]) begin
            average_re[arrive_lane] <= next_re;
            average_im[arrive_lane] <= next_im;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            groups_open        <= '0;
            sums_complete      <= 1'b0;
            sums_order         <= '0;
            sums_group         <= '0;
            result_valid       <= 1'b0;
            result_order       <= '0;
            result_group       <= '0;
            reads_issued       <= '0;
            reads_arrived      <= '0;
            writes_done        <= '0;
            arrive_delay_valid <= '0;
            arrive_index[0]    <= '0;
            arrive_index[1]    <= '0;
            clearing           <= 1'b1;
            clear_addr         <= '0;
            err_clear_done     <= 1'b0;
        end else begin
            // group bookkeeping
            groups_open <= groups_open + 2'(group_begin) - 2'(group_end);

            if (product_valid && product_last) begin
                sums_complete <= 1'b1;
                sums_order    <= product_order;
                sums_group    <= product_group;
            end else if (transfer) begin
                sums_complete <= 1'b0;
            end

            if (transfer) begin
                result_valid  <= 1'b1;
                result_order  <= sums_order;
                result_group  <= sums_group;
                reads_issued  <= '0;
                reads_arrived <= '0;
                writes_done   <= '0;
            end

            // read-modify-write
            arrive_delay_valid[0] <= own_go && !own_write;
            arrive_index[0]       <= reads_issued[1:0];
            arrive_delay_valid[1] <= arrive_delay_valid[0];
            arrive_index[1]       <= arrive_index[0];

            if (own_go && !clear_want) begin
                if (own_write) begin
                    writes_done <= writes_done + 3'd1;
                end else begin
                    reads_issued <= reads_issued + 3'd1;
                end
            end
            if (arrive_delay_valid[1]) begin
                reads_arrived <= reads_arrived + 3'd1;
            end
            if (group_end) begin
                result_valid <= 1'b0;
            end

            if (abandon) begin
                groups_open           <= '0;
                sums_complete         <= 1'b0;
                result_valid          <= 1'b0;
                arrive_delay_valid[0] <= 1'b0;
                arrive_delay_valid[1] <= 1'b0;
            end

            // clear after reset and after the memory test
            if (bist_end) begin
                clearing       <= 1'b1;
                clear_addr     <= '0;
                err_clear_done <= 1'b0;
            end else if (clear_want && own_go) begin
                clear_addr <= clear_addr + 8'd1;
                if (clear_addr == 8'd255) begin
                    clearing       <= 1'b0;
                    err_clear_done <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            extract_idle          <= 1'b0;
            alarm_extract_overrun <= 1'b0;
        end else begin
            extract_idle          <= bist_hold || (!running && !clearing);
            alarm_extract_overrun <= mark && running;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // verilator lint_off SYNCASYNCNET

    // Order k of u_err is written only after the gradient has read it.
    a_gradient_first : assert property (@(posedge clk) disable iff (!rst_n)
        err_men && err_wen |-> grad_done[err_addr[7:5]]);

    // A new group never lands on sums that are still waiting.
    a_sums_free : assert property (@(posedge clk) disable iff (!rst_n)
        product_valid && product_first |-> !sums_complete || transfer);

endmodule
