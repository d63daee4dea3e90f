// A slow drift through one tap's state, a frame in every second cycle
`timescale 1ns/1ps

module drift_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        write_control = 1'b0;
  logic        write_delay = 1'b0;
  logic        write_rate = 1'b0;
  logic        write_rate_fine = 1'b0;
  logic [31:0] write_data = '0;
  logic        frame_start = 1'b0;
  logic        frame_advance = 1'b0;
  logic        launch_enable;
  logic        launch_select;
  logic [17:0] launch_delay;
  logic        current_enable;
  logic        current_select;
  logic [17:0] current_delay;
  logic        previous_enable;
  logic        written_enable;

  tap_state #(
    .INTERP_TAPS (7)
  ) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .write_control   (write_control),
    .write_delay     (write_delay),
    .write_rate      (write_rate),
    .write_rate_fine (write_rate_fine),
    .write_data      (write_data),
    .frame_start     (frame_start),
    .frame_advance   (frame_advance),
    .launch_enable   (launch_enable),
    .launch_select   (launch_select),
    .launch_delay    (launch_delay),
    .current_enable  (current_enable),
    .current_select  (current_select),
    .current_delay   (current_delay),
    .previous_enable (previous_enable),
    .written_enable  (written_enable)
  );

  always #0.5 clk = ~clk;

  int unsigned frames;
  int unsigned last_frame;
  int unsigned delay;
  int unsigned phase;
  int unsigned rate_fine;
  logic [17:0] seen;

  task automatic write(input int register, input logic [31:0] data);
    @(negedge clk);
    write_control = register == 0;
    write_delay = register == 1;
    write_rate = register == 2;
    write_rate_fine = register == 3;
    write_data = data;
    @(negedge clk);
    {write_control, write_delay, write_rate, write_rate_fine} = '0;
  endtask

  // Frames counted from the first frame_start, which is frame 1. After
  // frame_advance current_delay already holds the next frame's position,
  // so it is read only in the cycle that follows a frame_start.
  logic started;

  always @(posedge clk) begin
    started <= frame_start;
    if (frame_start)
      frames <= frames + 1;
  end

  always @(negedge clk)
    if (started && current_delay !== seen) begin
      $display("STEP frame %0d D %0d p %0d enable %0d", frames, current_delay[17:7], current_delay[6:0],
               current_enable);
      seen = current_delay;
    end

  initial begin
    if (!$value$plusargs("delay=%d", delay))
      delay = 100;
    if (!$value$plusargs("phase=%d", phase))
      phase = 126;
    if (!$value$plusargs("rate_fine=%d", rate_fine))
      rate_fine = 14;
    if (!$value$plusargs("frames=%d", last_frame))
      last_frame = 1000;
    frames = 0;
    seen = '0;

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    write(1, {14'd0, delay[10:0], phase[6:0]});
    write(2, 32'd0);
    write(3, rate_fine);
    write(0, 32'd1);

    // The position drifts in a cycle with frame_advance and without
    // frame_start, so the shortest frame is two cycles.
    while (frames != last_frame) begin
      @(negedge clk);
      frame_start = 1'b1;
      frame_advance = 1'b0;
      @(negedge clk);
      frame_start = 1'b0;
      frame_advance = 1'b1;
    end
    @(negedge clk);
    frame_advance = 1'b0;
    $display("END frame %0d D %0d p %0d", frames, current_delay[17:7], current_delay[6:0]);
    $finish;
  end

endmodule
