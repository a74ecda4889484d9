// The rotation phase of brookite_rotation_control never passes 20, the
// value after which it returns to 0. A comparison of the phase against any
// bound from 20 to 31 therefore gives the same result in every reachable
// state. PHASE_BOUND sets the bound that is asserted; 19 must fail.
`ifndef PHASE_BOUND
`define PHASE_BOUND 5'd20
`endif

module brookite_phase_bound_check #(
    parameter [4:0] BOUND = 5'd20
) (
    input       clk,
    input       rst_n,
    input [4:0] phase
);

    always @(posedge clk)
        if (rst_n)
            assert (phase <= BOUND);

endmodule

bind brookite_rotation_control brookite_phase_bound_check #(.BOUND(`PHASE_BOUND)) u_phase_bound (
    .clk(control_clk),
    .rst_n(rst_n),
    .phase(phase)
);
