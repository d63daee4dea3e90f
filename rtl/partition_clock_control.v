// The top keeps its own copies of the tap enables and the fading run bit, as
// written and as in effect, and tracks every partition's writes until the
// boundary that commits them. A gate is open during reset, while any of these
// holds, and for 16 cycles after the last of them ends. Terms that only wait
// for a boundary hold the gate open only while frames flow, so a partition
// parks when input 0 stops. An engine's gate is also open while the fading
// gate is, so every gain point finds the engines' clocks running.
module partition_clock_control (
    input            clk,
    input            rst_n,
    input            rst_n_sync,
    input            frame_start,
    input            segment_start,
    input            write_valid,
    input      [3:0] write_target,
    input      [9:0] write_address,
    input            write_enable_bit,
    output reg [3:0] engine_gate_enable,
    output reg       fading_gate_enable
);

    localparam DRAIN_CYCLES = 5'd16;
    localparam FADING_FRAME_HOLD = 5'd8;
    localparam ENGINE_FRAME_HOLD = 5'd16;

    wire reset_active;

    assign reset_active = ~rst_n_sync | ~rst_n;

    // tap CTRL copies, one commit per tap: a write to any of the tap's
    // registers restarts the wait of its enable
    reg [15:0] enable_written;
    reg [15:0] enable_pending;
    reg [15:0] enable_seen;
    reg [15:0] enable_effect;

    wire        tap_write;
    wire        ctrl_write;
    wire [3:0]  write_tap;

    assign tap_write = write_valid & ~write_target[3] & ~write_target[2] & (write_address[9:4] == 6'b010000);
    assign ctrl_write = tap_write & (write_address[1:0] == 2'd0);
    assign write_tap = {write_target[1:0], write_address[3:2]};

    integer t;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_written <= 16'd0;
            enable_pending <= 16'd0;
            enable_seen <= 16'd0;
            enable_effect <= 16'd0;
        end else begin
            for (t = 0; t < 16; t = t + 1) begin
                if (tap_write && write_tap == t[3:0]) begin
                    if (ctrl_write)
                        enable_written[t] <= write_enable_bit;
                    enable_pending[t] <= 1'b1;
                    enable_seen[t] <= 1'b0;
                end else if (frame_start) begin
                    enable_seen[t] <= enable_pending[t];
                    if (enable_pending[t] && enable_seen[t]) begin
                        enable_effect[t] <= enable_written[t];
                        enable_pending[t] <= 1'b0;
                    end
                end
            end
        end
    end

    // engine writes, pending until their second frame boundary
    reg [3:0] engine_pending;
    reg [3:0] engine_seen;
    wire [3:0] engine_write;

    assign engine_write[0] = write_valid & (write_target == 4'd0);
    assign engine_write[1] = write_valid & (write_target == 4'd1);
    assign engine_write[2] = write_valid & (write_target == 4'd2);
    assign engine_write[3] = write_valid & (write_target == 4'd3);

    integer e;

    always @(posedge clk) begin
        if (!rst_n) begin
            engine_pending <= 4'd0;
            engine_seen <= 4'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1) begin
                if (engine_write[e]) begin
                    engine_pending[e] <= 1'b1;
                    engine_seen[e] <= 1'b0;
                end else if (frame_start) begin
                    engine_seen[e] <= engine_pending[e];
                    if (engine_seen[e])
                        engine_pending[e] <= 1'b0;
                end
            end
        end
    end

    // fading CTRL.run and register writes, segment timing
    reg  run_written;
    reg  run_effect;
    reg  fading_pending;
    wire fading_write;
    wire fading_register_write;

    assign fading_write = write_valid & (write_target == 4'd4);
    assign fading_register_write = fading_write & ~write_address[9];

    always @(posedge clk) begin
        if (!rst_n) begin
            run_written <= 1'b0;
            run_effect <= 1'b0;
            fading_pending <= 1'b0;
        end else begin
            if (fading_write && write_address == 10'd0)
                run_written <= write_enable_bit;
            if (fading_register_write)
                fading_pending <= 1'b1;
            else if (segment_start)
                fading_pending <= 1'b0;
            if (segment_start)
                run_effect <= run_written;
        end
    end

    // Frame flow. frame_start enters the holds directly, so a gate that was
    // shut opens in time for its partition to take that frame's feed_valid
    // or frame_valid, one cycle later.
    reg  [4:0] frame_age;
    wire       fading_frame_flow;
    wire       engine_frame_flow;

    always @(posedge clk) begin
        if (!rst_n)
            frame_age <= 5'd0;
        else if (frame_start)
            frame_age <= ENGINE_FRAME_HOLD;
        else if (frame_age != 5'd0)
            frame_age <= frame_age - 5'd1;
    end

    assign fading_frame_flow = frame_start | (frame_age > ENGINE_FRAME_HOLD - FADING_FRAME_HOLD);
    assign engine_frame_flow = frame_start | (frame_age != 5'd0);

    // gate enables and drain counters
    wire       fading_waits;
    wire [3:0] engine_hold;
    wire       fading_hold;
    reg  [4:0] engine_drain [0:3];
    reg  [4:0] fading_drain;

    assign fading_waits = run_effect | fading_pending;
    assign fading_hold = reset_active | run_written | fading_write | (fading_frame_flow & fading_waits);

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : engine_gate
            wire engine_waits = run_effect | engine_pending[g] | (|enable_effect[4*g +: 4]);

            // The fading partition can run on without frames (its slots,
            // or a write that opens its gate), so its points would else
            // reach a stopped engine
            assign engine_hold[g] = reset_active | run_written | engine_write[g] | (|enable_written[4*g +: 4]) | (engine_frame_flow & engine_waits) | fading_gate_enable;

            always @(posedge clk) begin
                if (engine_hold[g])
                    engine_drain[g] <= DRAIN_CYCLES;
                else if (engine_drain[g] != 5'd0)
                    engine_drain[g] <= engine_drain[g] - 5'd1;
                engine_gate_enable[g] <= engine_hold[g] | (engine_drain[g] != 5'd0);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (fading_hold)
            fading_drain <= DRAIN_CYCLES;
        else if (fading_drain != 5'd0)
            fading_drain <= fading_drain - 5'd1;
        fading_gate_enable <= fading_hold | (fading_drain != 5'd0);
    end

`ifndef SYNTHESIS
    // Checks begin once the reset has had time to act, since the first
    // cycles from a random start state mean nothing
    integer settled = 0;
    always @(posedge clk) begin
        if (settled < 8)
            settled <= settled + 1;
    end

    // Our own copies of the written and committed state. A write commits at
    // the second frame boundary after the last write to its tap or engine,
    // and the fading run bit at the next segment boundary.
    reg [15:0] tap_written;
    reg [15:0] tap_effect;
    reg [1:0]  tap_boundaries [0:15];
    reg [1:0]  engine_boundaries [0:3];
    reg        run_on_written;
    reg        run_on_effect;
    reg        fading_written;
    reg [3:0]  commit_due;

    wire        tap_register = write_valid && write_target[3:2] == 2'd0 && write_address[9:4] == 6'h10;
    wire [3:0]  tap_number = {write_target[1:0], write_address[3:2]};

    integer i;

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_written <= 16'd0;
            tap_effect <= 16'd0;
            for (i = 0; i < 16; i = i + 1)
                tap_boundaries[i] <= 2'd2;
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                if (tap_register && tap_number == i) begin
                    if (write_address[1:0] == 2'd0)
                        tap_written[i] <= write_enable_bit;
                    tap_boundaries[i] <= 2'd0;
                end else if (frame_start && tap_boundaries[i] != 2'd2) begin
                    tap_boundaries[i] <= tap_boundaries[i] + 2'd1;
                    if (tap_boundaries[i] == 2'd1)
                        tap_effect[i] <= tap_written[i];
                end
            end
        end
    end

    always @(posedge clk) begin
        commit_due <= 4'd0;
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1)
                engine_boundaries[i] <= 2'd2;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (write_valid && write_target == i)
                    engine_boundaries[i] <= 2'd0;
                else if (frame_start && engine_boundaries[i] != 2'd2) begin
                    engine_boundaries[i] <= engine_boundaries[i] + 2'd1;
                    commit_due[i] <= engine_boundaries[i] == 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            run_on_written <= 1'b0;
            run_on_effect <= 1'b0;
            fading_written <= 1'b0;
        end else begin
            if (write_valid && write_target == 4'd4 && write_address == 10'd0)
                run_on_written <= write_enable_bit;
            if (segment_start)
                run_on_effect <= run_on_written;
            if (write_valid && write_target == 4'd4)
                fading_written <= 1'b1;
            else if (segment_start)
                fading_written <= 1'b0;
        end
    end

    // Cycles since a gate last had a reason to be open
    wire       run_reason = !rst_n || !rst_n_sync || run_on_written || run_on_effect;
    wire       fading_reason = run_reason || (write_valid && write_target == 4'd4) || fading_written;
    wire [3:0] engine_reason;
    integer    engine_quiet [0:3];
    integer    fading_quiet = 0;

    genvar r;

    generate
        for (r = 0; r < 4; r = r + 1) begin : reason
            assign engine_reason[r] = run_reason || (write_valid && write_target == r) ||
                                      engine_boundaries[r] != 2'd2 || (|tap_written[4*r +: 4]) ||
                                      (|tap_effect[4*r +: 4]) || fading_gate_enable;
        end
    endgenerate

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1)
            engine_quiet[i] <= engine_reason[i] ? 0 : engine_quiet[i] + (engine_quiet[i] < 64);
        fading_quiet <= fading_reason ? 0 : fading_quiet + (fading_quiet < 64);
    end

    initial
        for (i = 0; i < 4; i = i + 1)
            engine_quiet[i] = 0;

    // Every engine's gate follows the fading gate one cycle later, so a
    // gain point sent on any fading clock edge finds the engines running
    reg fading_gate_before = 1'b0;

    always @(posedge clk)
        fading_gate_before <= fading_gate_enable;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1)
            if (settled == 8 && fading_gate_before)
                assert (engine_gate_enable[i])
                    else $error("engine %0d gate shut while the fading gate was open", i);
    end

    // A gate must be shut once its reason has been gone for the 16-cycle
    // drain, the frame-flow window (16 cycles for an engine, 8 for the
    // fading partition) and its two registers.
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (settled == 8 && engine_quiet[i] >= 34)
                assert (!engine_gate_enable[i])
                    else $error("engine %0d gate open %0d cycles after its last reason", i, engine_quiet[i]);
            if (settled == 8 && commit_due[i])
                assert (engine_gate_enable[i])
                    else $error("engine %0d gate shut when its write commits", i);
        end
        if (settled == 8 && fading_quiet >= 26)
            assert (!fading_gate_enable)
                else $error("fading gate open %0d cycles after its last reason", fading_quiet);
    end
`endif

endmodule
