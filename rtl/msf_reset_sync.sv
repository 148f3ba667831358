// Reset synchronizer

module msf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic port_enable
);

  logic stage1;
  logic stage2;

  // Follow the pin after two edges
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode
  // The two terms are kept apart. Synthesis otherwise adds their consensus
  // term (pin AND second stage), which the port gate below already has, and
  // the reset pin then reaches every register in the functional mode.
  (* keep *) logic test_term;
  (* keep *) logic func_term;

  assign test_term = test_mode & rst_in_n;
  assign func_term = !test_mode & stage2;
  assign rst_out_n = test_term | func_term;

  // Close the port handshakes
  // The pin closes them at once, before the synchronous reset reaches the
  // logic behind them, and the second stage keeps them closed until that
  // reset has ended, also after a pulse of only two edges.
  assign port_enable = rst_in_n & stage2;

endmodule
