// ============================================================================
// resampler.sv : frame staging and linear interpolation at angle points
// ============================================================================

module resampler (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_wr,
    input  logic [4:0]  smp_ch,
    input  logic [15:0] smp_word,
    input  logic        frame_commit,

    input  logic        point_valid,
    input  logic [6:0]  point_idx,
    input  logic [7:0]  point_phi,
    input  logic        point_rev_start,
    output logic        point_ready,

    output logic        wr_en,
    output logic [9:0]  wr_addr,
    output logic [63:0] wr_data,
    output logic        wr_rev_start,
    output logic        wr_last
);

    // ------------------------------------------------------------------------
    // Frame staging, x0 and x1
    // ------------------------------------------------------------------------

    logic [15:0] staged [32];
    logic [15:0] older  [32];
    logic [15:0] newer  [32];
    logic [15:0] staged_next [32];

    always_comb begin
        for (int channel = 0; channel < 32; channel++) begin
            staged_next[channel] = (smp_wr && smp_ch == 5'(channel)) ? smp_word : staged[channel];
        end
    end

    // Sample arrays have no reset because points only start after lock, long
    // after both frames have been written.
    always_ff @(posedge clk) begin
        for (int channel = 0; channel < 32; channel++) begin
            staged[channel] <= staged_next[channel];
            if (frame_commit) begin
                older[channel] <= newer[channel];
                newer[channel] <= staged_next[channel];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Point queue
    // ------------------------------------------------------------------------

    // A mark frame can carry three points. The queue takes them at once, so
    // the tracker ends the frame early and the synthesizer can start.
    localparam int QUEUE_DEPTH = 4;

    logic [15:0] queue [QUEUE_DEPTH];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;

    logic        current_valid;
    logic [6:0]  current_idx;
    logic [7:0]  current_phi;
    logic        current_rev_start;
    logic [2:0]  group;

    assign point_ready = (queue_count != 3'(QUEUE_DEPTH));
    assign queue_push  = point_valid && point_ready;
    assign queue_pop   = (queue_count != 3'd0) && (!current_valid || group == 3'd7);

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue[queue_write] <= {point_rev_start, point_phi, point_idx};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write        <= '0;
            queue_read         <= '0;
            queue_count        <= '0;
            current_valid      <= 1'b0;
            current_idx        <= '0;
            current_phi        <= '0;
            current_rev_start  <= 1'b0;
            group              <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);

            if (queue_pop) begin
                current_valid     <= 1'b1;
                current_idx       <= queue[queue_read][6:0];
                current_phi       <= queue[queue_read][14:7];
                current_rev_start <= queue[queue_read][15];
                group             <= '0;
            end else if (current_valid) begin
                group <= group + 3'd1;
                if (group == 3'd7) begin
                    current_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interpolation pipeline
    // ------------------------------------------------------------------------

    logic               select_valid;
    logic [9:0]         select_addr;
    logic               select_rev_start;
    logic               select_last;
    logic [7:0]         select_phi;
    logic [15:0]        select_old [4];
    logic [15:0]        select_new [4];

    logic               product_valid;
    logic [9:0]         product_addr;
    logic               product_rev_start;
    logic               product_last;
    logic signed [15:0] product_old [4];
    logic signed [25:0] product     [4];

    logic signed [16:0] difference [4];
    logic signed [25:0] scaled     [4];
    logic signed [17:0] step       [4];
    logic signed [17:0] sum        [4];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            difference[lane] = 17'(signed'(select_new[lane])) - 17'(signed'(select_old[lane]));
            scaled[lane]     = 26'(difference[lane]) * 26'(signed'({1'b0, select_phi}));
            step[lane]       = 18'(product[lane] >>> 7);
            sum[lane]        = 18'(product_old[lane]) + step[lane];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid      <= 1'b0;
            select_addr       <= '0;
            select_rev_start  <= 1'b0;
            select_last       <= 1'b0;
            select_phi        <= '0;
            product_valid     <= 1'b0;
            product_addr      <= '0;
            product_rev_start <= 1'b0;
            product_last      <= 1'b0;
            wr_en             <= 1'b0;
            wr_addr           <= '0;
            wr_rev_start      <= 1'b0;
            wr_last           <= 1'b0;
        end else begin
            // group select
            select_valid     <= current_valid;
            select_addr      <= {current_idx, group};
            select_rev_start <= current_rev_start && (group == 3'd0);
            select_last      <= (current_idx == 7'd127) && (group == 3'd7);
            select_phi       <= current_phi;

            // difference times phase
            product_valid     <= select_valid;
            product_addr      <= select_addr;
            product_rev_start <= select_rev_start;
            product_last      <= select_last;

            // write word
            wr_en        <= product_valid;
            wr_addr      <= product_addr;
            wr_rev_start <= product_rev_start;
            wr_last      <= product_last;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            select_old[lane]  <= older[{group, 2'(lane)}];
            select_new[lane]  <= newer[{group, 2'(lane)}];
            product_old[lane] <= signed'(select_old[lane]);
            product[lane]     <= scaled[lane];
            wr_data[16*lane +: 16] <= sum[lane][15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // verilator lint_off SYNCASYNCNET

    // Points of a frame must be written before the next commit moves x0 and x1.
    a_points_written : assert property (@(posedge clk) disable iff (!rst_n)
        frame_commit |-> !current_valid && queue_count == 3'd0);

endmodule
