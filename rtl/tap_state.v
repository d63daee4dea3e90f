// Registers of one tap. A host write lands in a written copy, and every
// register of the tap written since the last commit takes effect together at
// the second frame boundary after the tap's latest write. The launch outputs
// give the state of the next frame, whose window is read before its boundary
// arrives, and the current outputs give the state of the frame in progress.
module tap_state #(
    parameter INTERP_TAPS = 7
) (
    input             clk,
    input             reset_n,
    input             write_control,
    input             write_delay,
    input             write_rate,
    input             write_rate_fine,
    input      [31:0] write_data,
    input             frame_start,
    input             frame_advance,
    output            launch_enable,
    output            launch_select,
    output     [17:0] launch_delay,
    output reg        current_enable,
    output reg        current_select,
    output     [17:0] current_delay,
    output reg        previous_enable,
    output            written_enable
);

    localparam integer LARGEST_DELAY = 2048 - INTERP_TAPS - 2;
    localparam [10:0] MAX_DELAY = LARGEST_DELAY[10:0];
    localparam [17:0] MAX_DELAY_PHASE = {MAX_DELAY, 7'd0};
    localparam [42:0] MAX_POSITION = {MAX_DELAY, 32'd0};

    reg        pending_enable;
    reg        pending_select;
    reg [17:0] pending_delay;
    reg        delay_written;
    reg [32:0] pending_rate;
    reg [1:0]  commit_wait;

    reg [32:0] current_rate;
    reg [42:0] position;

    wire tap_write = write_control || write_delay || write_rate || write_rate_fine;

    // Written copies. Registers that were not written since the last commit
    // already hold the values in effect, so a commit can load them all.
    wire [17:0] written_delay = write_data[17:0];
    wire        delay_beyond = written_delay > MAX_DELAY_PHASE;

    always @(posedge clk) begin
        if (!reset_n) begin
            pending_enable <= 1'b0;
            pending_select <= 1'b0;
            pending_delay <= 18'd0;
            pending_rate <= 33'd0;
        end else begin
            if (write_control) begin
                pending_enable <= write_data[0];
                pending_select <= write_data[1];
            end
            if (write_delay)
                pending_delay <= delay_beyond ? MAX_DELAY_PHASE : written_delay;
            if (write_rate)
                pending_rate[32:9] <= write_data[23:0];
            if (write_rate_fine)
                pending_rate[8:0] <= write_data[8:0];
        end
    end

    // A write in this cycle restarts the wait of a commit that was due at the
    // next boundary, so that commit must drop out of the launch state now.
    wire commit = commit_wait == 2'd1 && !tap_write;

    // Commit wait, shared by the tap's registers
    always @(posedge clk) begin
        if (!reset_n) begin
            commit_wait <= 2'd0;
            delay_written <= 1'b0;
        end else begin
            if (tap_write)
                commit_wait <= 2'd2;
            else if (frame_start && commit_wait != 2'd0)
                commit_wait <= commit_wait - 2'd1;

            if (write_delay)
                delay_written <= 1'b1;
            else if (frame_start && commit)
                delay_written <= 1'b0;
        end
    end

    // Next frame
    wire [42:0] launch_position = commit && delay_written ? {pending_delay, 25'd0} : position;

    assign launch_enable = commit ? pending_enable : current_enable;
    assign launch_select = commit ? pending_select : current_select;
    assign launch_delay = launch_position[42:25];

    // Frame boundary
    always @(posedge clk) begin
        if (!reset_n) begin
            current_enable <= 1'b0;
            current_select <= 1'b0;
            previous_enable <= 1'b0;
            current_rate <= 33'd0;
        end else if (frame_start) begin
            current_enable <= launch_enable;
            current_select <= launch_select;
            previous_enable <= current_enable;
            if (commit)
                current_rate <= pending_rate;
        end
    end

    // Drift with whole-position saturation
    wire signed [43:0] drift_sum = $signed({1'b0, position}) + $signed({{11{current_rate[32]}}, current_rate});
    wire               below_zero = drift_sum[43];
    wire               above_max = drift_sum[42:0] > MAX_POSITION;

    reg [42:0] drifted_position;

    always @(*) begin
        if (below_zero)
            drifted_position = 43'd0;
        else if (above_max)
            drifted_position = MAX_POSITION;
        else
            drifted_position = drift_sum[42:0];
    end

    // One position register serves both frames. It holds the frame's own
    // position until frame_advance, which must come after the frame's last
    // read of current_delay, and the next frame's position after that.
    always @(posedge clk) begin
        if (!reset_n)
            position <= 43'd0;
        else if (frame_start)
            position <= launch_position;
        else if (frame_advance && current_enable)
            position <= drifted_position;
    end

    assign current_delay = position[42:25];

    assign written_enable = pending_enable;

endmodule
