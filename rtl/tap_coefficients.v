// Coefficient RAM of the engine and its host write path. The low half of a
// word is held until the high half arrives, which writes the whole word. A
// word holds up to seven 9-bit coefficients, so a length of eight keeps the
// last coefficient of each phase in a second RAM with its own host address.
module tap_coefficients #(
    parameter INTERP_TAPS = 7
) (
    input                             clk,
    input                             reset_n,
    input                             scan_en,
    input                             write_low,
    input                             write_high,
    input                             write_extra,
    input      [6:0]                  write_phase,
    input      [6:0]                  extra_phase,
    input      [31:0]                 write_data,
    input                             read_enable,
    input      [6:0]                  read_phase,
    input                             capture,
    output reg [INTERP_TAPS*9-1:0]    coefficients
);

    localparam MAIN_TAPS = INTERP_TAPS > 7 ? 7 : INTERP_TAPS;

    // Low half
    reg [31:0] low_half;

    always @(posedge clk) begin
        if (!reset_n)
            low_half <= 32'd0;
        else if (write_low)
            low_half <= write_data;
    end

    // Main RAM
    wire [63:0] main_word;
    wire        main_enable = write_high || read_enable;
    wire [6:0]  main_address = write_high ? write_phase : read_phase;

    ram_128x64 u_main (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (main_enable),
        .write_enable (write_high),
        .address      (main_address),
        .write_data   ({write_data, low_half}),
        .read_data    (main_word)
    );

    // Read data holds only until the next read, so it is registered with the
    // window of its slot.
    wire [INTERP_TAPS*9-1:0] read_word;

    assign read_word[MAIN_TAPS*9-1:0] = main_word[MAIN_TAPS*9-1:0];

    generate
        if (INTERP_TAPS > 7) begin : extra
            wire [63:0] extra_word;
            wire        extra_enable = write_extra || read_enable;
            wire [6:0]  extra_address = write_extra ? extra_phase : read_phase;

            ram_128x64 u_extra (
                .clk          (clk),
                .scan_en      (scan_en),
                .enable       (extra_enable),
                .write_enable (write_extra),
                .address      (extra_address),
                .write_data   ({55'd0, write_data[8:0]}),
                .read_data    (extra_word)
            );

            assign read_word[INTERP_TAPS*9-1:MAIN_TAPS*9] = extra_word[8:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (capture)
            coefficients <= read_word;
    end

`ifndef SYNTHESIS
    // Checks begin once the reset has had time to act, since the first
    // cycles from a random start state mean nothing
    integer settled = 0;
    always @(posedge clk) begin
        if (settled < 8)
            settled <= settled + 1;
    end

    // Host writes are taken only while every tap is stopped
    always @(posedge clk) begin
        if (settled == 8 && (write_high || write_extra))
            assert (!read_enable)
                else $error("coefficient RAM read and write in one cycle");
    end
`endif

endmodule
