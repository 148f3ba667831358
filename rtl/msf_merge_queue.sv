// Merge shift queue

module msf_merge_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] entry [DEPTH];

  // The head is entry 0, so the outputs come straight from flip-flops
  assign valid = entry_valid[0];
  assign data = entry[0];

  // Shift on a pop, then write the first free entry
  logic [DEPTH-1:0] shifted_valid;
  logic [WIDTH-1:0] shifted [DEPTH];
  logic [DEPTH-1:0] next_valid;
  logic [WIDTH-1:0] next_entry [DEPTH];
  logic             placed;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop && index < DEPTH - 1) begin
        shifted_valid[index] = entry_valid[index + 1];
        shifted[index] = entry[index + 1];
      end else if (pop) begin
        shifted_valid[index] = 1'b0;
        shifted[index] = entry[index];
      end else begin
        shifted_valid[index] = entry_valid[index];
        shifted[index] = entry[index];
      end
    end
  end

  always_comb begin
    next_valid = shifted_valid;
    placed = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      next_entry[index] = shifted[index];
      if (push && !placed && !shifted_valid[index]) begin
        next_valid[index] = 1'b1;
        next_entry[index] = push_data;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= '0;
      end
    end else begin
      entry_valid <= next_valid;
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= next_entry[index];
      end
    end
  end

endmodule
