// Tap engine: four taps of one recorded input, one tap per cycle of a frame.
// The window of slot 0 is read ahead of its frame, whenever the previous
// frame's reads are done or a host write may have changed it, and slots 1 to
// 3 are read in the first three cycles of the frame. Each slot then runs
// through window assembly, two stages of interpolation, two of complex gain
// and the result register, carrying its tap's phase, gain and select along.
module tap_engine #(
    parameter INTERP_TAPS = 7
) (
    input         clk,
    input         rst_n,
    input         feed_valid,
    input         feed_segment,
    input         feed_restart,
    input  [31:0] feed_sample,
    input         cfg_valid,
    input  [9:0]  cfg_addr,
    input  [31:0] cfg_data,
    input         gain_valid,
    input  [3:0]  gain_tap,
    input  [15:0] gain_i,
    input  [15:0] gain_q,
    output        result_valid,
    output        result_select,
    output [20:0] result_i,
    output [20:0] result_q,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input  [1:0]  engine_id
);

    localparam [11:0] WINDOW_LENGTH = INTERP_TAPS[11:0];

    genvar t;
    integer k;

    // Port registers
    reg        reset_n;
    reg        frame_valid;
    reg        frame_segment;
    reg        frame_restart;
    reg        config_valid;
    reg [9:0]  config_address;
    reg [31:0] config_data;
    reg        point_valid;
    reg [3:0]  point_tap;
    reg [15:0] point_i;
    reg [15:0] point_q;
    reg [1:0]  engine_number;

    always @(posedge clk) begin
        reset_n <= rst_n;
        engine_number <= engine_id;
        config_address <= cfg_addr;
        config_data <= cfg_data;
        point_tap <= gain_tap;
        point_i <= gain_i;
        point_q <= gain_q;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            frame_valid <= 1'b0;
            frame_restart <= 1'b0;
            config_valid <= 1'b0;
            point_valid <= 1'b0;
        end else begin
            frame_valid <= feed_valid;
            frame_restart <= feed_restart;
            config_valid <= cfg_valid;
            point_valid <= gain_valid;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            frame_segment <= 1'b0;
        else if (feed_valid)
            frame_segment <= feed_segment;
    end

    // Frame cycles
    reg second_cycle;
    reg third_cycle;
    reg fourth_cycle;

    always @(posedge clk) begin
        if (!reset_n) begin
            second_cycle <= 1'b0;
            third_cycle <= 1'b0;
            fourth_cycle <= 1'b0;
        end else begin
            second_cycle <= frame_valid;
            third_cycle <= second_cycle;
            fourth_cycle <= third_cycle;
        end
    end

    wire frame_start = frame_valid;
    wire frame_advance = second_cycle;

    // Register decode
    wire       tap_register = config_valid && config_address[9:4] == 6'h10;
    wire [1:0] register_slot = config_address[3:2];
    wire [1:0] register_field = config_address[1:0];
    wire       coefficient_register = config_valid && config_address[9:8] == 2'b00;
    wire       extra_register = config_valid && config_address[9:7] == 3'b100;

    // Taps
    wire [3:0]  launch_enable;
    wire [3:0]  launch_select;
    wire [17:0] launch_delay [0:3];
    wire [3:0]  current_enable;
    wire [3:0]  current_select;
    wire [17:0] current_delay [0:3];
    wire [3:0]  previous_enable;
    wire [3:0]  written_enable;
    wire [15:0] tap_gain_i [0:3];
    wire [15:0] tap_gain_q [0:3];

    generate
        for (t = 0; t < 4; t = t + 1) begin : tap
            wire slot_match = register_slot == t;
            wire point_match = point_valid && point_tap[3:2] == engine_number && point_tap[1:0] == t;

            // Positions move in the third cycle, after slot 3 has read its own
            tap_state #(
                .INTERP_TAPS (INTERP_TAPS)
            ) u_state (
                .clk             (clk),
                .reset_n         (reset_n),
                .write_control   (tap_register && slot_match && register_field == 2'd0),
                .write_delay     (tap_register && slot_match && register_field == 2'd1),
                .write_rate      (tap_register && slot_match && register_field == 2'd2),
                .write_rate_fine (tap_register && slot_match && register_field == 2'd3),
                .write_data      (config_data),
                .frame_start     (frame_start),
                .frame_advance   (third_cycle),
                .launch_enable   (launch_enable[t]),
                .launch_select   (launch_select[t]),
                .launch_delay    (launch_delay[t]),
                .current_enable  (current_enable[t]),
                .current_select  (current_select[t]),
                .current_delay   (current_delay[t]),
                .previous_enable (previous_enable[t]),
                .written_enable  (written_enable[t])
            );

            gain_ramp u_gain (
                .clk          (clk),
                .reset_n      (reset_n),
                .point_valid  (point_match),
                .point_i      (point_i),
                .point_q      (point_q),
                .frame_update (frame_advance),
                .segment      (frame_segment),
                .restart      (current_enable[t] && !previous_enable[t]),
                .gain_i       (tap_gain_i[t]),
                .gain_q       (tap_gain_q[t])
            );
        end
    endgenerate

    // Window fill. A new input select restarts the fill like a first enable.
    wire active_next = |launch_enable;
    wire active_now = |current_enable;

    reg [10:0] fill;

    always @(posedge clk) begin
        if (!reset_n)
            fill <= 11'd0;
        else if (frame_start && !active_next)
            fill <= 11'd0;
        else if (frame_start && (!active_now || frame_restart))
            fill <= 11'd1;
        else if (frame_start && fill != 11'd2047)
            fill <= fill + 11'd1;
    end

    // Read launch. Slots 0 and 1 are read before the boundary of their
    // frame has moved the taps' state, so they take the launch state.
    wire prefetch = !frame_valid && !second_cycle && !third_cycle && (fourth_cycle || config_valid);
    wire read_launch = prefetch || frame_valid || second_cycle || third_cycle;

    reg [17:0] read_delay;
    reg        read_tap_enable;
    reg        read_tap_select;

    always @(*) begin
        if (third_cycle) begin
            read_delay = current_delay[3];
            read_tap_enable = current_enable[3];
            read_tap_select = current_select[3];
        end else if (second_cycle) begin
            read_delay = current_delay[2];
            read_tap_enable = current_enable[2];
            read_tap_select = current_select[2];
        end else if (frame_valid) begin
            read_delay = launch_delay[1];
            read_tap_enable = launch_enable[1];
            read_tap_select = launch_select[1];
        end else begin
            read_delay = launch_delay[0];
            read_tap_enable = launch_enable[0];
            read_tap_select = launch_select[0];
        end
    end

    wire read_enable = read_launch && read_tap_enable;

    reg        launched_enable;
    reg        launched_select;
    reg [10:0] launched_delay;

    always @(posedge clk) begin
        if (!reset_n) begin
            launched_enable <= 1'b0;
            launched_select <= 1'b0;
            launched_delay <= 11'd0;
        end else if (read_launch) begin
            launched_enable <= read_tap_enable;
            launched_select <= read_tap_select;
            launched_delay <= read_delay[17:7];
        end
    end

    // History and window
    wire assemble = frame_valid || second_cycle || third_cycle || fourth_cycle;
    wire window_load = assemble && launched_enable;

    wire [INTERP_TAPS*32-1:0] window;

    history_window #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_history (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .feed_valid   (feed_valid),
        .feed_sample  (feed_sample),
        .frame_start  (frame_start),
        .record       (active_next),
        .read_launch  (read_launch),
        .read_enable  (read_enable),
        .read_current (second_cycle || third_cycle),
        .read_delay   (read_delay[17:7]),
        .assemble     (window_load),
        .window       (window)
    );

    // Coefficients
    wire taps_stopped = written_enable == 4'd0 && current_enable == 4'd0;

    wire [INTERP_TAPS*9-1:0] coefficients;

    tap_coefficients #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_coefficients (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .write_low    (coefficient_register && !config_address[0]),
        .write_high   (coefficient_register && config_address[0] && taps_stopped),
        .write_extra  (extra_register && taps_stopped),
        .write_phase  (config_address[7:1]),
        .extra_phase  (config_address[6:0]),
        .write_data   (config_data),
        .read_enable  (read_enable),
        .read_phase   (read_delay[6:0]),
        .capture      (window_load),
        .coefficients (coefficients)
    );

    // Window stage
    reg        window_valid;
    reg        window_select;
    reg [10:0] window_delay;
    reg [1:0]  window_slot;

    always @(posedge clk) begin
        if (!reset_n) begin
            window_valid <= 1'b0;
            window_select <= 1'b0;
            window_delay <= 11'd0;
            window_slot <= 2'd0;
        end else begin
            window_valid <= window_load;
            window_select <= launched_select;
            window_delay <= launched_delay;
            window_slot <= {third_cycle || fourth_cycle, second_cycle || fourth_cycle};
        end
    end

    // Split the window into parts
    reg [INTERP_TAPS*16-1:0] window_i;
    reg [INTERP_TAPS*16-1:0] window_q;

    always @(*) begin
        for (k = 0; k < INTERP_TAPS; k = k + 1) begin
            window_i[16*k +: 16] = window[32*k+16 +: 16];
            window_q[16*k +: 16] = window[32*k +: 16];
        end
    end

    // Interpolation
    wire [18:0] interpolated_i;
    wire [18:0] interpolated_q;

    reg        product_valid;
    reg        product_select;
    reg        product_filled;
    reg [1:0]  product_slot;

    wire [11:0] window_reach = {1'b0, window_delay} + WINDOW_LENGTH;

    always @(posedge clk) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
            product_select <= 1'b0;
            product_filled <= 1'b0;
            product_slot <= 2'd0;
        end else begin
            product_valid <= window_valid;
            product_select <= window_select;
            product_filled <= window_reach <= {1'b0, fill};
            product_slot <= window_slot;
        end
    end

    interpolator #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_interpolate_i (
        .clk          (clk),
        .multiply     (window_valid),
        .accumulate   (product_valid),
        .samples      (window_i),
        .coefficients (coefficients),
        .result       (interpolated_i)
    );

    interpolator #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_interpolate_q (
        .clk          (clk),
        .multiply     (window_valid),
        .accumulate   (product_valid),
        .samples      (window_q),
        .coefficients (coefficients),
        .result       (interpolated_q)
    );

    // Gain of the slot. The ramp moves two cycles into each frame, which is
    // after slot 0 and before slot 3 of the next frame take their gain here.
    reg        sum_valid;
    reg        sum_select;
    reg        sum_filled;
    reg [15:0] slot_gain_i;
    reg [15:0] slot_gain_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
            sum_select <= 1'b0;
            sum_filled <= 1'b0;
        end else begin
            sum_valid <= product_valid;
            sum_select <= product_select;
            sum_filled <= product_filled;
        end
    end

    always @(posedge clk) begin
        if (product_valid) begin
            slot_gain_i <= tap_gain_i[product_slot];
            slot_gain_q <= tap_gain_q[product_slot];
        end
    end

    // Complex gain and result
    complex_gain u_complex_gain (
        .clk            (clk),
        .reset_n        (reset_n),
        .start          (sum_valid),
        .start_select   (sum_select),
        .start_filled   (sum_filled),
        .interpolated_i (interpolated_i),
        .interpolated_q (interpolated_q),
        .gain_i         (slot_gain_i),
        .gain_q         (slot_gain_q),
        .result_valid   (result_valid),
        .result_select  (result_select),
        .result_i       (result_i),
        .result_q       (result_q)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

`ifndef SYNTHESIS
    // Checks begin once the reset has had time to act, since the first
    // cycles from a random start state mean nothing
    integer settled = 0;
    always @(posedge clk) begin
        if (settled < 8)
            settled <= settled + 1;
    end

    // Port order. A frame that was taken just before the clock stopped is
    // finished when it runs again and may then meet a new frame. Every tap
    // is disabled then, so the spacing is only checked while one is enabled.
    always @(posedge clk) begin
        if (settled == 8 && reset_n && config_valid)
            assert (!frame_valid)
                else $error("configuration write and frame boundary in one cycle");
        if (settled == 8 && reset_n && frame_valid && (active_now || active_next))
            assert (!second_cycle && !third_cycle && !fourth_cycle)
                else $error("frames less than four cycles apart");
    end

    // Reads per frame. A frame launches a read for each tap enabled in it,
    // and slot 0 once more for each configuration write, since a write can
    // change that tap's next window.
    integer     frame_launches = 0;
    integer     frame_writes = 0;
    reg  [3:0]  frame_enables = 4'd0;
    integer     frame_taps;
    integer     n;

    // The counts restart in reset, so a four-state start leaves none unknown
    always @(posedge clk) begin
        if (reset_n !== 1'b1) begin
            frame_launches = 0;
            frame_writes = 0;
            frame_enables = 4'd0;
        end else begin
            if (frame_valid) begin
                frame_taps = 0;
                for (n = 0; n < 4; n = n + 1)
                    frame_taps = frame_taps + frame_enables[n];
                if (settled == 8)
                    assert (frame_launches <= frame_taps + frame_writes)
                        else $error("%0d reads launched in a frame of %0d enabled taps and %0d writes", frame_launches, frame_taps, frame_writes);
                frame_launches = 0;
                frame_writes = 0;
                frame_enables = 4'd0;
            end
            frame_launches = frame_launches + read_enable;
            frame_writes = frame_writes + config_valid;
            frame_enables = frame_enables | current_enable | launch_enable;
        end
    end
`endif

endmodule
