// Checks on one engine's memories, from its inner signals
module engine_probe #(
  parameter int ENGINE = 0,
  parameter int INTERP_TAPS = 7
) (
  input  logic        top_clk,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        counting,
  // history banks, bit b or field b of bank b
  input  logic [7:0]  bank_read_enable,
  input  logic [55:0] bank_read_address,
  input  logic [7:0]  bank_read_clock,
  input  logic [7:0]  bank_write_enable,
  input  logic [55:0] bank_write_address,
  input  logic [7:0]  bank_write_clock,
  // frames, writes and tap enables of the engine
  input  logic        frame,
  input  logic        configuration,
  input  logic [3:0]  enables,
  // the window launch of the history
  input  logic        window_read,
  input  logic [10:0] window_index,
  input  logic [10:0] window_delay,
  // coefficient RAM
  input  logic        coefficient_write,
  input  logic        coefficient_read
);

  int errors;
  int read_edges [8];
  int write_edges [8];
  int read_accesses [8];
  int write_accesses [8];
  int launches;
  int bank_reads;
  int frame_launches;
  int frame_reads;
  int frame_writes;
  logic [3:0] frame_enables;

  function automatic int words_needed(input logic [10:0] oldest);
    return (int'(oldest[0]) + INTERP_TAPS - 1) / 2 + 1;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 8)
      $display("PROBE ERROR engine %0d: %s", ENGINE, message);
  endtask

  // Gated clock edges
  for (genvar b = 0; b < 8; b++) begin : bank
    always @(posedge bank_read_clock[b])
      if (counting)
        read_edges[b]++;

    always @(posedge bank_write_clock[b])
      if (counting)
        write_edges[b]++;

    always @(posedge clk)
      if (counting) begin
        if (bank_read_enable[b])
          read_accesses[b]++;
        if (bank_write_enable[b])
          write_accesses[b]++;
      end
  end

  // Window reads: the words of the window, less the one being written
  always @(posedge clk) begin
    logic [10:0] oldest;
    logic [7:0]  wanted;
    logic [6:0]  address [8];
    int          word;

    wanted = '0;
    for (int b = 0; b < 8; b++)
      address[b] = 'x;
    if (window_read) begin
      oldest = window_index - window_delay - 11'(INTERP_TAPS - 1);
      for (int k = 0; k < words_needed(oldest); k++) begin
        word = (int'(oldest[10:1]) + k) % 1024;
        if (!(bank_write_enable[word % 8] && bank_write_address[7 * (word % 8) +: 7] == 7'(word / 8))) begin
          wanted[word % 8] = 1'b1;
          address[word % 8] = 7'(word / 8);
        end
      end
      launches++;
    end

    if (counting) begin
      bank_reads += $countones(bank_read_enable);
      if (bank_read_enable !== wanted)
        fail($sformatf("%0t: banks read %b, the window of delay %0d at index %0d needs %b", $time,
                       bank_read_enable, window_delay, window_index, wanted));
      for (int b = 0; b < 8; b++)
        if (wanted[b] && bank_read_address[7 * b +: 7] !== address[b])
          fail($sformatf("%0t: bank %0d reads word %0d, the window needs %0d", $time, b,
                         bank_read_address[7 * b +: 7], address[b]));
    end
  end

  // Bank reads per frame. Each tap enabled in the frame is read once, and
  // a configuration write may read slot 0 again, since it can change that
  // tap's next window. A reset ends the frame in progress, so the count
  // starts again after it.
  always @(posedge clk) begin
    if (!reset_n) begin
      frame_launches = 0;
      frame_reads = 0;
      frame_writes = 0;
      frame_enables = '0;
    end else if (counting && frame) begin
      if (frame_launches > $countones(frame_enables) + frame_writes ||
          frame_reads > words_needed(11'd1) * ($countones(frame_enables) + frame_writes))
        fail($sformatf("%0t: %0d bank reads in %0d launches in a frame of %0d enabled taps and %0d writes",
                       $time, frame_reads, frame_launches, $countones(frame_enables), frame_writes));
      frame_launches = 0;
      frame_reads = 0;
      frame_writes = 0;
      frame_enables = '0;
    end
    frame_launches += int'(window_read);
    frame_reads += $countones(bank_read_enable);
    frame_writes += int'(configuration);
    frame_enables |= enables;
  end

  // The single-port coefficient RAM never takes a write in a read's cycle
  always @(posedge clk)
    if (counting && coefficient_write && coefficient_read)
      fail($sformatf("%0t: coefficient RAM written while a read is launched", $time));

  // Edge counts against accesses. They are compared half a cycle after
  // the edge, once both sides have counted it, and matched again after a
  // difference so that each one is reported once.
  always @(negedge top_clk)
    for (int b = 0; b < 8; b++) begin
      if (read_edges[b] != read_accesses[b]) begin
        fail($sformatf("%0t: bank %0d has %0d read clock edges for %0d reads", $time, b, read_edges[b],
                       read_accesses[b]));
        read_edges[b] = read_accesses[b];
      end
      if (write_edges[b] != write_accesses[b]) begin
        fail($sformatf("%0t: bank %0d has %0d write clock edges for %0d writes", $time, b, write_edges[b],
                       write_accesses[b]));
        write_edges[b] = write_accesses[b];
      end
    end

endmodule
