// One register stage carries the fading partition's points to the engines.
// Each engine gets its own copy of the bus, loaded only with the points of its
// own taps. The fading bus is masked with a delayed copy of the fading gate
// enable, so a stopped partition never repeats a point.
module gain_link (
    input              clk,
    input              rst_n,
    input              segment_start,
    input              fading_gate_enable,
    input              point_valid,
    input      [3:0]   point_tap,
    input      [15:0]  point_i,
    input      [15:0]  point_q,
    output reg [3:0]   gain_valid,
    output reg [15:0]  gain_tap,
    output reg [63:0]  gain_i,
    output reg [63:0]  gain_q
);

    reg  gate_delayed;
    wire point_taken;

    assign point_taken = point_valid & gate_delayed;

    integer e;

    always @(posedge clk) begin
        gate_delayed <= fading_gate_enable;
        for (e = 0; e < 4; e = e + 1) begin
            if (!rst_n)
                gain_valid[e] <= 1'b0;
            else
                gain_valid[e] <= point_taken & (point_tap[3:2] == e[1:0]);
            if (point_taken && point_tap[3:2] == e[1:0]) begin
                gain_tap[4*e +: 4] <= point_tap;
                gain_i[16*e +: 16] <= point_i;
                gain_q[16*e +: 16] <= point_q;
            end
        end
    end

`ifndef SYNTHESIS
    // Every point must reach its engine 16 cycles before the next segment
    // boundary's feed_valid at four cycles per frame (cycle T+258), so at
    // most 242 cycles after the boundary's sample beat. The age counts only
    // cycles in which the fading clock runs, because a parked partition
    // finishes its slots late once input 0 resumes, still in time.
    reg  [7:0] segment_age;
    wire [7:0] age_now;

    assign age_now = segment_start ? 8'd1 : segment_age;

    always @(posedge clk) begin
        if (!rst_n)
            segment_age <= 8'hff;
        else if (age_now != 8'hff && fading_gate_enable)
            segment_age <= age_now + 8'd1;
        else
            segment_age <= age_now;
    end

    // Checks begin once the reset has had time to act, since the first
    // cycles from a random start state mean nothing
    integer settled = 0;
    always @(posedge clk) begin
        if (settled < 8)
            settled <= settled + 1;
    end

    always @(posedge clk) begin
        if (settled == 8 && rst_n && gain_valid != 4'd0)
            assert (age_now <= 8'd242)
                else $error("gain point reaches its engine %0d cycles after the segment boundary", age_now);
    end
`endif

endmodule
