// The ingress registers the input ports, starts frames and feeds the partitions.
// A sample beat on input 0 starts a frame when it comes at least four cycles
// after the last frame start, and the frame start is seen one cycle after the
// beat. The engines' feed registers and the fading partition's frame strobes
// are loaded from it, so they reach their partitions in cycle T+2.
module slice_ingress (
    input             clk,
    input             rst_n,
    input             accept,
    input      [31:0] in0_tdata,
    input             in0_tvalid,
    input             in0_tuser,
    input             in0_tlast,
    input      [31:0] in1_tdata,
    input             in1_tvalid,
    output reg        config_beat,
    output reg        config_last,
    output     [31:0] config_word,
    input             select_write,
    input      [3:0]  select_data,
    output            frame_start,
    output            segment_start,
    output reg [3:0]  feed_valid,
    output reg [3:0]  feed_segment,
    output reg [3:0]  feed_restart,
    output reg [127:0] feed_sample,
    output reg        frame_valid,
    output reg        frame_segment
);

    // port registers
    reg        sample_beat;
    reg [31:0] in0_data;
    reg        in1_beat;
    reg [31:0] sample_in1;

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_beat <= 1'b0;
            in1_beat <= 1'b0;
            config_beat <= 1'b0;
            config_last <= 1'b0;
        end else begin
            sample_beat <= accept & in0_tvalid & ~in0_tuser;
            in1_beat <= accept & in1_tvalid;
            config_beat <= accept & in0_tvalid & in0_tuser;
            config_last <= in0_tlast;
        end
    end

    always @(posedge clk) begin
        if (accept && in0_tvalid)
            in0_data <= in0_tdata;
        if (accept && in1_tvalid)
            sample_in1 <= in1_tdata;
    end

    assign config_word = in0_data;

    // frame spacing and counters
    reg [2:0] frame_gap;
    reg [5:0] frame_index;

    assign frame_start = sample_beat & frame_gap[2];
    assign segment_start = frame_start & (frame_index == 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_gap <= 3'd4;
            frame_index <= 6'd0;
        end else begin
            if (frame_start)
                frame_gap <= 3'd1;
            else if (!frame_gap[2])
                frame_gap <= frame_gap + 3'd1;
            if (frame_start)
                frame_index <= frame_index + 6'd1;
        end
    end

    // INPUT_SELECT, tap write timing
    reg [3:0] select_written;
    reg       select_pending;
    reg       select_seen;
    reg [3:0] select_effect;
    wire      select_commit;
    wire [3:0] select_now;

    assign select_commit = frame_start & select_pending & select_seen;
    assign select_now = select_commit ? select_written : select_effect;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_written <= 4'd0;
            select_pending <= 1'b0;
            select_seen <= 1'b0;
            select_effect <= 4'd0;
        end else if (select_write) begin
            select_written <= select_data;
            select_pending <= 1'b1;
            select_seen <= 1'b0;
        end else if (frame_start) begin
            select_effect <= select_now;
            select_seen <= select_pending;
            if (select_commit)
                select_pending <= 1'b0;
        end
    end

    // feed registers, one set per engine
    wire [31:0] frame_in1;

    assign frame_in1 = in1_beat ? sample_in1 : 32'd0;

    integer e;

    always @(posedge clk) begin
        if (!rst_n) begin
            feed_valid <= 4'd0;
            feed_segment <= 4'd0;
            feed_restart <= 4'd0;
            frame_valid <= 1'b0;
            frame_segment <= 1'b0;
        end else begin
            feed_valid <= {4{frame_start}};
            feed_segment <= {4{segment_start}};
            feed_restart <= {4{frame_start}} & (select_now ^ select_effect);
            frame_valid <= frame_start;
            frame_segment <= segment_start;
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            if (frame_start)
                feed_sample[32*e +: 32] <= select_now[e] ? frame_in1 : in0_data;
        end
    end

endmodule
