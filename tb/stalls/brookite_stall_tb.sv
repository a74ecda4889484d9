`timescale 1ns/1ps

module brookite_stall_tb;

  brookite_dpd_tb bench ();

  int stall_percent;
  bit forced;

  // A stall is injected by holding the stall register's input high from a
  // quarter period after one clk edge to a quarter period after the next, so
  // exactly one edge loads it and exactly one cycle is frozen. A cycle whose
  // stall is already caused by the design is skipped, since forcing it would
  // add no frozen cycle.
  initial begin
    stall_percent = 9;
    void'($value$plusargs("stall_percent=%d", stall_percent));
    forced = 0;
    wait (bench.rst_n === 1'b0);
    wait (bench.rst_n === 1'b1);
    forever begin
      @(posedge bench.clk);
      #(bench.quarter_ns);
      if ((bench.dut.fold_busy || bench.dut.solve_busy) &&
          !(bench.dut.u_stall.starve_cause || bench.dut.u_stall.bank_request) &&
          $urandom_range(0, 99) < stall_percent) begin
        force bench.dut.u_stall.stall_next = 1'b1;
        forced = 1;
        bench.injected_edges.push_back(bench.clk_edges + 1);
      end else if (forced) begin
        release bench.dut.u_stall.stall_next;
        forced = 0;
      end
    end
  end

endmodule
