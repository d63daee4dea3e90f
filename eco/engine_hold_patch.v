// Active-low engine hold, with the fading gate's term added
module engine_hold_patch (
    input  hold_n,
    input  fading_gate_enable_n,
    output patched_hold_n
);

    assign patched_hold_n = hold_n & fading_gate_enable_n;

endmodule
