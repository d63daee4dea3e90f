// A segment boundary that finds the partition running starts 16 slots of
// 14 cycles, one per tap in order. A one-hot stage register marks the cycle
// within the slot, so every step of the datapath is timed by one flop.
module fading_sequencer (
    input             clk,
    input             reset_n,
    input             boundary,
    input             run_next,
    output     [13:0] stage,
    output reg [3:0]  tap
);

    reg [13:0] stage_q;

    wire first_slot = boundary && run_next;
    wire next_slot = stage_q[13] && (tap != 4'd15);

    always @(posedge clk) begin
        if (!reset_n)
            stage_q <= 14'd0;
        else
            stage_q <= {stage_q[12:0], first_slot || next_slot};
    end

    always @(posedge clk) begin
        if (!reset_n)
            tap <= 4'd0;
        else if (first_slot)
            tap <= 4'd0;
        else if (next_slot)
            tap <= tap + 4'd1;
    end

    assign stage = stage_q;

`ifndef SYNTHESIS
    // Checks begin once the reset has had time to act, since the first
    // cycles from a random start state mean nothing
    integer settled = 0;
    always @(posedge clk) begin
        if (settled < 8)
            settled <= settled + 1;
    end

    // A boundary inside the slots would cut the last taps short
    always @(posedge clk) begin
        if (settled == 8 && reset_n && boundary)
            assert (stage_q == 14'd0)
                else $error("segment boundary while slot %0d of tap %0d is running", stage_q, tap);
    end
`endif

endmodule
