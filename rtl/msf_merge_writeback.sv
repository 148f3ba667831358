// Merge write-back buffer

module msf_merge_writeback #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // new entry from the decision, merged with an older one of its flow
  input  logic        insert,
  input  logic [6:0]  insert_flow,
  input  logic [63:0] insert_entry,

  // newest buffered entry of the flow being decided
  input  logic [6:0]  lookup_flow,
  output logic        lookup_hit,
  output logic [63:0] lookup_entry,

  // entry to write into the SRAM, never of the flow whose read is in M
  input  logic        read_valid,
  input  logic [6:0]  read_flow,
  input  logic        drain,
  output logic        drain_valid,
  output logic [6:0]  drain_flow,
  output logic [63:0] drain_entry,
  output logic        full
);

  logic [DEPTH-1:0] slot_valid;
  logic [6:0]       slot_flow  [DEPTH];
  logic [63:0]      slot_entry [DEPTH];

  assign full = &slot_valid;

  // Look up the flow being decided
  always_comb begin
    lookup_hit = 1'b0;
    lookup_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot_valid[slot] && slot_flow[slot] == lookup_flow) begin
        lookup_hit = 1'b1;
        lookup_entry = lookup_entry | slot_entry[slot];
      end
    end
  end

  // Choose the slot to drain
  logic [DEPTH-1:0] drain_slot;

  always_comb begin
    drain_slot = '0;
    drain_valid = 1'b0;
    drain_flow = '0;
    drain_entry = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (slot_valid[slot] && !(read_valid && slot_flow[slot] == read_flow)) begin
        drain_slot = DEPTH'(1) << slot;
        drain_valid = 1'b1;
        drain_flow = slot_flow[slot];
        drain_entry = slot_entry[slot];
      end
    end
  end

  // Choose the slot to write: the flow's own slot, else the first free one.
  // A slot drained in this cycle counts as free, which keeps a full buffer
  // from overflowing when the decision inserts in the cycle of the drain.
  logic [DEPTH-1:0] match_slot;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] insert_slot;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      match_slot[slot] = slot_valid[slot] && slot_flow[slot] == insert_flow;
      free_slot[slot] = !slot_valid[slot] || (drain && drain_slot[slot]);
    end
  end

  always_comb begin
    insert_slot = '0;
    if (match_slot != '0) begin
      insert_slot = match_slot;
    end else begin
      for (int slot = DEPTH - 1; slot >= 0; slot--) begin
        if (free_slot[slot]) begin
          insert_slot = DEPTH'(1) << slot;
        end
      end
    end
  end

  // Update the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (insert && insert_slot[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (drain && drain_slot[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (insert && insert_slot[slot]) begin
        slot_flow[slot] <= insert_flow;
        slot_entry[slot] <= insert_entry;
      end
    end
  end

endmodule
