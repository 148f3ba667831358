// Egress port scheduler

module msf_switch_sched
  import msf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [STREAMS_PER_PORT-1:0]          eligible,
  input  logic [STREAMS_PER_PORT-1:0][7:0]     head,
  input  logic                                 room,
  input  logic                                 pkt_take,
  output logic                                 pkt_valid,
  output logic [7:0]                           pkt_cell,
  output logic [3:0]                           pkt_stream
);

  logic [3:0] pointer;
  logic [3:0] pick;
  logic       pick_valid;

  // Round-robin from the stream after the last one offered
  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int offset = STREAMS_PER_PORT - 1; offset >= 0; offset--) begin
      if (eligible[4'(pointer + 4'd1 + 4'(offset))]) begin
        pick = 4'(pointer + 4'd1 + 4'(offset));
        pick_valid = 1'b1;
      end
    end
  end

  // Hold the offer until it is taken, or withdraw it when the stream stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pointer <= 4'd15;
    end else if (pkt_valid) begin
      if (pkt_take || !eligible[pkt_stream]) begin
        pkt_valid <= 1'b0;
      end
    end else if (pick_valid && room) begin
      pkt_valid <= 1'b1;
      pointer <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!pkt_valid) begin
      pkt_stream <= pick;
      pkt_cell <= head[pick];
    end
  end

endmodule
