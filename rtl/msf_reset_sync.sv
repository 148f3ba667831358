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
  assign rst_out_n = test_mode ? rst_in_n : stage2;

  // The reset pin closes the port handshakes at once, before the
  // synchronous reset reaches the logic behind them. Each port also keeps
  // its own registered copy of the synchronized reset beside its outputs.
  assign port_enable = rst_in_n;

endmodule
