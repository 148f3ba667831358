// Counters with a shared incrementer

module msf_csr_counters
  import msf_pkg::*;
#(
  parameter int COUNT = 16,
  parameter int INDEX_BITS = $clog2(COUNT)
) (
  input  logic                             clk,
  input  logic                             gclk,
  input  logic                             rst_n,
  input  logic                             clear,
  input  logic                             event_valid,
  input  logic [INDEX_BITS-1:0]            event_index,
  output logic                             busy,
  output logic [COUNT-1:0][COUNTER_BITS-1:0] counts
);

  logic                    pending;
  logic [INDEX_BITS-1:0]   pending_index;
  logic                    update;
  logic [INDEX_BITS-1:0]   update_index;
  logic [COUNTER_BITS-1:0] update_value;
  logic [COUNTER_BITS-1:0] incremented;
  logic                    forward;
  logic [(1 << INDEX_BITS)-1:0][COUNTER_BITS-1:0] padded;

  // Register the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      update <= 1'b0;
    end else begin
      pending <= event_valid;
      update <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      pending_index <= event_index;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      update_index <= pending_index;
    end
  end

  // Read the counter
  // The counter being written in this cycle is still old, so its new value
  // is taken from the incrementer instead. The zeros above COUNT keep the
  // read defined for every index.
  assign padded = $bits(padded)'(counts);
  assign incremented = update_value + 1'b1;
  assign forward = update && update_index == pending_index;

  always_ff @(posedge gclk) begin
    if (pending) begin
      update_value <= forward ? incremented : padded[pending_index];
    end
  end

  // Write back
  always_ff @(posedge gclk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (clear) begin
        counts[i] <= '0;
      end else if (update && update_index == INDEX_BITS'(i)) begin
        counts[i] <= incremented;
      end
    end
  end

  // Keep the clock running for a pending write
  assign busy = pending;

endmodule
