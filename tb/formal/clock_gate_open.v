// A clock gate that never stops the clock, for proofs of invariants that
// hold whatever the next-state logic is given. Every state that the gated
// design reaches, this one reaches too, so an invariant proven with it
// holds in the design.
module brookite_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    assign gated_clk = clk;

endmodule
