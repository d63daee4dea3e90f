// History bank: two-port register file with gated read and write clocks
module history_bank (
    input         clk,
    input         scan_en,
    input         read_enable,
    input  [6:0]  read_address,
    output [63:0] read_data,
    input         write_enable,
    input  [6:0]  write_address,
    input  [63:0] write_mask,
    input  [63:0] write_data
);

    wire read_clk;
    wire write_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_regfile (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

`ifndef SYNTHESIS
    // Checks begin once the reset has had time to act, since the first
    // cycles from a random start state mean nothing
    integer settled = 0;
    always @(posedge clk) begin
        if (settled < 8)
            settled <= settled + 1;
    end

    // The macro gives no defined result for a read and a write of one word
    // in one cycle. The engine serves the newest samples from its bypass
    // register, so this must never fire.
    always @(posedge clk) begin
        if (settled == 8 && read_enable && write_enable)
            assert (read_address != write_address)
                else $error("history bank read and write of word %0d in one cycle", read_address);
    end

    // Gated clock edges against accesses. An edge sets its flag, and the
    // flag is checked and cleared half a cycle later, once the access of
    // that edge has been registered.
    reg read_edge = 1'b0;
    reg write_edge = 1'b0;
    reg read_access = 1'b0;
    reg write_access = 1'b0;

    always @(posedge read_clk)
        read_edge = 1'b1;

    always @(posedge write_clk)
        write_edge = 1'b1;

    always @(posedge clk) begin
        read_access <= read_enable || scan_en;
        write_access <= write_enable || scan_en;
    end

    always @(negedge clk) begin
        if (settled == 8) begin
            assert (read_edge == read_access)
                else $error("history bank read clock edge %0d with read access %0d", read_edge, read_access);
            assert (write_edge == write_access)
                else $error("history bank write clock edge %0d with write access %0d", write_edge, write_access);
        end
        read_edge = 1'b0;
        write_edge = 1'b0;
    end
`endif

endmodule
