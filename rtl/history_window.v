// Sample history of the engine and the window assembly. Sample s is kept in
// word s/2 of eight banks, interleaved so that the words of one window lie
// in distinct banks and are read in one cycle. The newest sample and the one
// before it come from the feed registers, because the word that holds them
// may be written in the cycle of the read. The bank words are rotated into
// sample order and the window of one slot is registered, newest first.
module history_window #(
    parameter INTERP_TAPS = 7
) (
    input                             clk,
    input                             reset_n,
    input                             scan_en,
    input                             feed_valid,
    input      [31:0]                 feed_sample,
    input                             frame_start,
    input                             record,
    input                             read_launch,
    input                             read_enable,
    input                             read_current,
    input      [10:0]                 read_delay,
    input                             assemble,
    output reg [INTERP_TAPS*32-1:0]   window
);

    localparam WORDS = INTERP_TAPS / 2 + 1;
    localparam integer REACH = INTERP_TAPS - 1;
    localparam integer LAST_EVEN = (INTERP_TAPS - 1) / 2;
    localparam integer LAST_ODD = INTERP_TAPS / 2;
    localparam [10:0] WINDOW_REACH = REACH[10:0];
    localparam [2:0] LAST_WORD_EVEN = LAST_EVEN[2:0];
    localparam [2:0] LAST_WORD_ODD = LAST_ODD[2:0];

    integer k;
    integer j;
    genvar b;

    // Feed registers
    reg [31:0] newest_sample;
    reg [31:0] previous_sample;

    always @(posedge clk) begin
        if (feed_valid) begin
            newest_sample <= feed_sample;
            previous_sample <= newest_sample;
        end
    end

    // Sample indices
    reg [10:0] next_index;
    reg [10:0] frame_index;

    always @(posedge clk) begin
        if (!reset_n) begin
            next_index <= 11'd0;
            frame_index <= 11'd0;
        end else if (frame_start) begin
            next_index <= next_index + 11'd1;
            frame_index <= next_index;
        end
    end

    // Write of the frame's sample
    wire        write_now = frame_start && record;
    wire [2:0]  write_bank = next_index[3:1];
    wire [6:0]  write_address = next_index[10:4];
    wire [63:0] write_mask = next_index[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
    wire [63:0] write_data = {newest_sample, newest_sample};

    // Window position
    wire [10:0] read_index = read_current ? frame_index : next_index;
    wire [10:0] oldest = read_index - read_delay - WINDOW_REACH;
    wire [2:0]  rotate = oldest[3:1];
    wire [6:0]  base_address = oldest[10:4];
    wire [2:0]  last_word = oldest[0] ? LAST_WORD_ODD : LAST_WORD_EVEN;

    // Banks
    wire [63:0] bank_data [0:7];

    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            wire [2:0] place = b - rotate;
            wire [6:0] address = base_address + (b < rotate);
            wire       needed = place <= last_word;
            wire       written = write_now && write_bank == b && write_address == address;
            wire       enable = read_enable && needed && !written;
            wire       store = write_now && write_bank == b;

            history_bank u_bank (
                .clk           (clk),
                .scan_en       (scan_en),
                .read_enable   (enable),
                .read_address  (address),
                .read_data     (bank_data[b]),
                .write_enable  (store),
                .write_address (write_address),
                .write_mask    (write_mask),
                .write_data    (write_data)
            );
        end
    endgenerate

    // Read stage
    reg [2:0] read_rotate;
    reg       read_offset;
    reg       read_newest;
    reg       read_second;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_rotate <= 3'd0;
            read_offset <= 1'b0;
            read_newest <= 1'b0;
            read_second <= 1'b0;
        end else if (read_launch) begin
            read_rotate <= rotate;
            read_offset <= oldest[0];
            read_newest <= read_delay == 11'd0;
            read_second <= read_delay == 11'd1;
        end
    end

    // Sample order
    reg [63:0] ordered_word [0:WORDS-1];
    reg [31:0] ordered_sample [0:2*WORDS-1];
    reg [31:0] window_sample [0:INTERP_TAPS-1];

    generate
        for (b = 0; b < WORDS; b = b + 1) begin : order
            wire [2:0] source = read_rotate + b;

            always @(*) begin
                ordered_word[b] = bank_data[source];
            end
        end
    endgenerate

    always @(*) begin
        for (j = 0; j < WORDS; j = j + 1) begin
            ordered_sample[2*j] = ordered_word[j][31:0];
            ordered_sample[2*j+1] = ordered_word[j][63:32];
        end

        for (k = 0; k < INTERP_TAPS; k = k + 1)
            window_sample[k] = read_offset ? ordered_sample[INTERP_TAPS - k] : ordered_sample[INTERP_TAPS - 1 - k];

        if (read_newest)
            window_sample[0] = newest_sample;
        else if (read_second)
            window_sample[0] = previous_sample;

        if (read_newest)
            window_sample[1] = previous_sample;
    end

    // Window register
    always @(posedge clk) begin
        if (assemble) begin
            for (k = 0; k < INTERP_TAPS; k = k + 1)
                window[32*k +: 32] <= window_sample[k];
        end
    end

`ifndef SYNTHESIS
    // Checks begin once the reset has had time to act, since the first
    // cycles from a random start state mean nothing
    integer settled = 0;
    always @(posedge clk) begin
        if (settled < 8)
            settled <= settled + 1;
    end

    // Bank reads of a launch. A window with oldest sample o covers words
    // o/2 to (o+L-1)/2, and word w lies at address w/8 of bank w mod 8. The
    // word written in the launch cycle is not read.
    reg  [7:0]  bank_reads;
    reg  [7:0]  bank_writes;
    reg  [6:0]  bank_read_address [0:7];
    reg  [7:0]  wanted;
    reg  [6:0]  wanted_address [0:7];
    reg  [10:0] window_oldest;
    reg  [9:0]  word;
    integer     w;

    generate
        for (b = 0; b < 8; b = b + 1) begin : check
            always @(*) begin
                bank_reads[b] = bank[b].enable;
                bank_writes[b] = bank[b].store;
                bank_read_address[b] = bank[b].address;
            end
        end
    endgenerate

    always @(*) begin
        wanted = 8'd0;
        for (w = 0; w < 8; w = w + 1)
            wanted_address[w] = 7'd0;
        window_oldest = (read_current ? frame_index : next_index) - read_delay - (INTERP_TAPS - 1);
        if (read_enable) begin
            for (w = 0; w < (window_oldest[0] + INTERP_TAPS - 1) / 2 + 1; w = w + 1) begin
                word = window_oldest[10:1] + w;
                if (!(bank_writes[word[2:0]] && write_address == word[9:3])) begin
                    wanted[word[2:0]] = 1'b1;
                    wanted_address[word[2:0]] = word[9:3];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (settled == 8 && reset_n) begin
            assert (bank_reads == wanted)
                else $error("banks %b read, the window needs %b", bank_reads, wanted);
            for (w = 0; w < 8; w = w + 1)
                if (wanted[w])
                    assert (bank_read_address[w] == wanted_address[w])
                        else $error("bank %0d reads word %0d, the window needs %0d", w, bank_read_address[w], wanted_address[w]);
        end
    end

    // Each window is assembled once, from a launch made in an earlier cycle
    reg launch_waiting;

    always @(posedge clk) begin
        if (!reset_n)
            launch_waiting <= 1'b0;
        else if (read_launch)
            launch_waiting <= 1'b1;
        else if (assemble)
            launch_waiting <= 1'b0;

        if (settled == 8 && reset_n && assemble)
            assert (launch_waiting)
                else $error("window assembled twice from one launch");
    end
`endif

endmodule
