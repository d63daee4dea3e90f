// The slice turns the input beats into frames and configuration writes, feeds
// the four tap engines and the fading partition, and sums the engines' tap
// results into the two output streams 16 cycles after each sample beat. Every
// partition runs on its own gated clock and takes a registered copy of the
// synchronized reset.
module convolver_slice (
    input         clk,
    input         rst_n,
    input  [31:0] s_axis_in0_tdata,
    input         s_axis_in0_tvalid,
    input         s_axis_in0_tuser,
    input         s_axis_in0_tlast,
    output        s_axis_in0_tready,
    input  [31:0] s_axis_in1_tdata,
    input         s_axis_in1_tvalid,
    output        s_axis_in1_tready,
    output [31:0] m_axis_out0_tdata,
    output        m_axis_out0_tvalid,
    output [31:0] m_axis_out1_tdata,
    output        m_axis_out1_tvalid,
    input         scan_en,
    input  [43:0] scan_in,
    output [43:0] scan_out
);

    // reset
    wire rst_n_sync;
    reg  top_rst_n;
    reg  [3:0] engine_rst_n;
    reg  fading_rst_n;
    reg  ready;

    reset_synchronizer u_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst_n_sync  (rst_n_sync)
    );

    always @(posedge clk) begin
        top_rst_n <= rst_n_sync;
        engine_rst_n <= {4{rst_n_sync}};
        fading_rst_n <= rst_n_sync;
        ready <= top_rst_n & rst_n_sync;
    end

    // The synchronizer output lowers tready in the cycle in which rst_n falls.
    wire accept;

    assign accept = ready & rst_n_sync;
    assign s_axis_in0_tready = accept;
    assign s_axis_in1_tready = accept;

    // ingress and configuration
    wire         config_beat;
    wire         config_last;
    wire [31:0]  config_word;
    wire         frame_start;
    wire         segment_start;
    wire [3:0]   feed_valid;
    wire [3:0]   feed_segment;
    wire [3:0]   feed_restart;
    wire [127:0] feed_sample;
    wire         frame_valid;
    wire         frame_segment;
    wire         write_valid;
    wire [3:0]   write_target;
    wire [9:0]   write_address;
    wire [31:0]  write_data;
    wire [4:0]   cfg_valid;
    wire [49:0]  cfg_addr;
    wire [159:0] cfg_data;
    wire         select_write;

    assign select_write = write_valid & (write_target == 4'd5) & (write_address == 10'd0);

    slice_ingress u_ingress (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .accept        (accept),
        .in0_tdata     (s_axis_in0_tdata),
        .in0_tvalid    (s_axis_in0_tvalid),
        .in0_tuser     (s_axis_in0_tuser),
        .in0_tlast     (s_axis_in0_tlast),
        .in1_tdata     (s_axis_in1_tdata),
        .in1_tvalid    (s_axis_in1_tvalid),
        .config_beat   (config_beat),
        .config_last   (config_last),
        .config_word   (config_word),
        .select_write  (select_write),
        .select_data   (write_data[3:0]),
        .frame_start   (frame_start),
        .segment_start (segment_start),
        .feed_valid    (feed_valid),
        .feed_segment  (feed_segment),
        .feed_restart  (feed_restart),
        .feed_sample   (feed_sample),
        .frame_valid   (frame_valid),
        .frame_segment (frame_segment)
    );

    config_decoder u_config (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .config_beat   (config_beat),
        .config_last   (config_last),
        .config_word   (config_word),
        .write_valid   (write_valid),
        .write_target  (write_target),
        .write_address (write_address),
        .write_data    (write_data),
        .cfg_valid     (cfg_valid),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data)
    );

    // partition clocks
    wire [3:0] engine_gate_enable;
    wire       fading_gate_enable;
    wire [3:0] engine_clk;
    wire       fading_clk;

    partition_clock_control u_clock_control (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .rst_n_sync         (rst_n_sync),
        .frame_start        (frame_start),
        .segment_start      (segment_start),
        .write_valid        (write_valid),
        .write_target       (write_target),
        .write_address      (write_address),
        .write_enable_bit   (write_data[0]),
        .engine_gate_enable (engine_gate_enable),
        .fading_gate_enable (fading_gate_enable)
    );

    clock_gate u_engine_gate_0 (
        .clk         (clk),
        .enable      (engine_gate_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (engine_clk[0])
    );

    clock_gate u_engine_gate_1 (
        .clk         (clk),
        .enable      (engine_gate_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (engine_clk[1])
    );

    clock_gate u_engine_gate_2 (
        .clk         (clk),
        .enable      (engine_gate_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (engine_clk[2])
    );

    clock_gate u_engine_gate_3 (
        .clk         (clk),
        .enable      (engine_gate_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (engine_clk[3])
    );

    clock_gate u_fading_gate (
        .clk         (clk),
        .enable      (fading_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (fading_clk)
    );

    // fading partition and gain link
    wire        point_valid;
    wire [3:0]  point_tap;
    wire [15:0] point_i;
    wire [15:0] point_q;
    wire [3:0]  gain_valid;
    wire [15:0] gain_tap;
    wire [63:0] gain_i;
    wire [63:0] gain_q;

    fading_generator u_fading (
        .clk           (fading_clk),
        .rst_n         (fading_rst_n),
        .frame_valid   (frame_valid),
        .frame_segment (frame_segment),
        .cfg_valid     (cfg_valid[4]),
        .cfg_addr      (cfg_addr[49:40]),
        .cfg_data      (cfg_data[159:128]),
        .gain_valid    (point_valid),
        .gain_tap      (point_tap),
        .gain_i        (point_i),
        .gain_q        (point_q),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:4]),
        .scan_out      (scan_out[11:4])
    );

    gain_link u_gain_link (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .segment_start      (segment_start),
        .fading_gate_enable (fading_gate_enable),
        .point_valid        (point_valid),
        .point_tap          (point_tap),
        .point_i            (point_i),
        .point_q            (point_q),
        .gain_valid         (gain_valid),
        .gain_tap           (gain_tap),
        .gain_i             (gain_i),
        .gain_q             (gain_q)
    );

    // tap engines
    wire [3:0]  result_valid;
    wire [3:0]  result_select;
    wire [83:0] result_i;
    wire [83:0] result_q;

    tap_engine u_engine_0 (
        .clk           (engine_clk[0]),
        .rst_n         (engine_rst_n[0]),
        .feed_valid    (feed_valid[0]),
        .feed_segment  (feed_segment[0]),
        .feed_restart  (feed_restart[0]),
        .feed_sample   (feed_sample[31:0]),
        .cfg_valid     (cfg_valid[0]),
        .cfg_addr      (cfg_addr[9:0]),
        .cfg_data      (cfg_data[31:0]),
        .gain_valid    (gain_valid[0]),
        .gain_tap      (gain_tap[3:0]),
        .gain_i        (gain_i[15:0]),
        .gain_q        (gain_q[15:0]),
        .result_valid  (result_valid[0]),
        .result_select (result_select[0]),
        .result_i      (result_i[20:0]),
        .result_q      (result_q[20:0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:12]),
        .scan_out      (scan_out[19:12]),
        .engine_id     (2'd0)
    );

    tap_engine u_engine_1 (
        .clk           (engine_clk[1]),
        .rst_n         (engine_rst_n[1]),
        .feed_valid    (feed_valid[1]),
        .feed_segment  (feed_segment[1]),
        .feed_restart  (feed_restart[1]),
        .feed_sample   (feed_sample[63:32]),
        .cfg_valid     (cfg_valid[1]),
        .cfg_addr      (cfg_addr[19:10]),
        .cfg_data      (cfg_data[63:32]),
        .gain_valid    (gain_valid[1]),
        .gain_tap      (gain_tap[7:4]),
        .gain_i        (gain_i[31:16]),
        .gain_q        (gain_q[31:16]),
        .result_valid  (result_valid[1]),
        .result_select (result_select[1]),
        .result_i      (result_i[41:21]),
        .result_q      (result_q[41:21]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[27:20]),
        .scan_out      (scan_out[27:20]),
        .engine_id     (2'd1)
    );

    tap_engine u_engine_2 (
        .clk           (engine_clk[2]),
        .rst_n         (engine_rst_n[2]),
        .feed_valid    (feed_valid[2]),
        .feed_segment  (feed_segment[2]),
        .feed_restart  (feed_restart[2]),
        .feed_sample   (feed_sample[95:64]),
        .cfg_valid     (cfg_valid[2]),
        .cfg_addr      (cfg_addr[29:20]),
        .cfg_data      (cfg_data[95:64]),
        .gain_valid    (gain_valid[2]),
        .gain_tap      (gain_tap[11:8]),
        .gain_i        (gain_i[47:32]),
        .gain_q        (gain_q[47:32]),
        .result_valid  (result_valid[2]),
        .result_select (result_select[2]),
        .result_i      (result_i[62:42]),
        .result_q      (result_q[62:42]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[35:28]),
        .scan_out      (scan_out[35:28]),
        .engine_id     (2'd2)
    );

    tap_engine u_engine_3 (
        .clk           (engine_clk[3]),
        .rst_n         (engine_rst_n[3]),
        .feed_valid    (feed_valid[3]),
        .feed_segment  (feed_segment[3]),
        .feed_restart  (feed_restart[3]),
        .feed_sample   (feed_sample[127:96]),
        .cfg_valid     (cfg_valid[3]),
        .cfg_addr      (cfg_addr[39:30]),
        .cfg_data      (cfg_data[127:96]),
        .gain_valid    (gain_valid[3]),
        .gain_tap      (gain_tap[15:12]),
        .gain_i        (gain_i[63:48]),
        .gain_q        (gain_q[63:48]),
        .result_valid  (result_valid[3]),
        .result_select (result_select[3]),
        .result_i      (result_i[83:63]),
        .result_q      (result_q[83:63]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[43:36]),
        .scan_out      (scan_out[43:36]),
        .engine_id     (2'd3)
    );

    // crossbar and outputs
    wire [22:0] out0_sum_i;
    wire [22:0] out0_sum_q;
    wire [22:0] out1_sum_i;
    wire [22:0] out1_sum_q;
    wire        sum_first;
    wire        sum_done;

    crossbar u_crossbar (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .frame_start        (frame_start),
        .engine_gate_enable (engine_gate_enable),
        .result_valid       (result_valid),
        .result_select      (result_select),
        .result_i           (result_i),
        .result_q           (result_q),
        .out0_sum_i         (out0_sum_i),
        .out0_sum_q         (out0_sum_q),
        .out1_sum_i         (out1_sum_i),
        .out1_sum_q         (out1_sum_q),
        .sum_first          (sum_first),
        .sum_done           (sum_done)
    );

    // Output valid falls at the first edge with rst_n low, so these take the
    // synchronizer output directly.
    output_stage u_output_0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .sum_first (sum_first),
        .sum_done  (sum_done),
        .sum_i     (out0_sum_i),
        .sum_q     (out0_sum_q),
        .tdata     (m_axis_out0_tdata),
        .tvalid    (m_axis_out0_tvalid)
    );

    output_stage u_output_1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .sum_first (sum_first),
        .sum_done  (sum_done),
        .sum_i     (out1_sum_i),
        .sum_q     (out1_sum_q),
        .tdata     (m_axis_out1_tdata),
        .tvalid    (m_axis_out1_tvalid)
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[3:0] = 4'd0;

endmodule
