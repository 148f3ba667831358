// Egress port scheduler

module msf_switch_sched
  import msf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [STREAMS_PER_PORT-1:0]          eligible,
  input  logic [STREAMS_PER_PORT-1:0]          ready,
  input  logic [STREAMS_PER_PORT-1:0]          queued,
  input  logic [STREAMS_PER_PORT-1:0][7:0]     head,
  input  logic [STREAMS_PER_PORT-1:0]          accepted,
  input  logic [STREAMS_PER_PORT-1:0]          committed,
  input  logic [STREAMS_PER_PORT-1:0][7:0]     committed_count,
  input  logic                                 room,
  output logic [4:0]                           order_count,
  input  logic                                 pkt_take,
  output logic                                 pkt_valid,
  output logic [7:0]                           pkt_cell,
  output logic [3:0]                           pkt_stream
);

  localparam int ORDER_DEPTH = 16;

  // Order of acceptance
  // Each accepted packet leaves the number of its stream in a queue, and
  // the port serves the stream named at its head first. A packet that finds
  // the queue full, or that a second stream of the port takes as well, is
  // counted as untracked for its stream instead. Streams with untracked
  // packets take every other offer while the queue has work too, so that
  // neither they nor the queue can wait for ever. A count that reaches 15
  // stays there until the stream's queue is empty.
  logic [ORDER_DEPTH-1:0][3:0]          order_stream;
  logic [3:0]                           order_head;
  logic [3:0]                           order_tail;
  logic [STREAMS_PER_PORT-1:0][3:0]     untracked;
  logic                                 untracked_last;

  logic                                 token_push;
  logic [3:0]                           token_stream;
  logic                                 order_full;
  logic                                 order_valid;
  logic [3:0]                           head_stream;
  logic                                 head_ok;
  logic                                 head_wait;
  logic                                 head_drop;
  logic [STREAMS_PER_PORT-1:0]          untracked_eligible;
  logic                                 any_untracked;
  logic [STREAMS_PER_PORT-1:0]          candidates;
  logic                                 offer;
  logic                                 offer_head;

  // Name the lowest stream that took the packet
  always_comb begin
    token_push = 1'b0;
    token_stream = '0;
    for (int stream = STREAMS_PER_PORT - 1; stream >= 0; stream--) begin
      if (accepted[stream]) begin
        token_push = 1'b1;
        token_stream = 4'(stream);
      end
    end
  end

  // An entry that arrives while the order is empty is the head already, so
  // a packet that an idle port starts at once uses its own entry.
  logic head_valid;

  assign order_full = order_count == 5'(ORDER_DEPTH);
  assign order_valid = order_count != '0;
  assign head_valid = order_valid || token_push;
  assign head_stream = order_valid ? order_stream[order_head] : token_stream;

  // Decide between the untracked streams, the head of the order and round-robin
  always_comb begin
    for (int stream = 0; stream < STREAMS_PER_PORT; stream++) begin
      untracked_eligible[stream] = eligible[stream] && untracked[stream] != '0;
    end
    any_untracked = (|untracked_eligible) && !untracked_last;
    head_ok = !any_untracked && head_valid && eligible[head_stream];
    head_wait = !any_untracked && head_valid && ready[head_stream] && !eligible[head_stream];
    head_drop = order_valid && !ready[head_stream];
    candidates = any_untracked ? untracked_eligible : eligible;
  end

  // Round-robin from the stream after the last one offered by it
  // No round-robin offer is made in a cycle that drops the head, because
  // the stream that it would pick may have its own entry further on.
  logic [3:0] pointer;
  logic [3:0] rotation_pick;
  logic       rotation_valid;
  logic [3:0] pick;
  logic       pick_valid;

  always_comb begin
    rotation_pick = '0;
    rotation_valid = 1'b0;
    for (int offset = STREAMS_PER_PORT - 1; offset >= 0; offset--) begin
      if (candidates[4'(pointer + 4'd1 + 4'(offset))]) begin
        rotation_pick = 4'(pointer + 4'd1 + 4'(offset));
        rotation_valid = 1'b1;
      end
    end
    pick = head_ok ? head_stream : rotation_pick;
    pick_valid = head_ok || (rotation_valid && !head_wait && !head_drop);
  end

  assign offer = !pkt_valid && pick_valid && room;
  assign offer_head = offer && head_ok;

  // Hold the offer until it is taken, or withdraw it when the stream stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pointer <= 4'd15;
      untracked_last <= 1'b0;
    end else if (pkt_valid) begin
      if (pkt_take || !eligible[pkt_stream]) begin
        pkt_valid <= 1'b0;
      end
    end else if (offer) begin
      pkt_valid <= 1'b1;
      untracked_last <= any_untracked;
      if (!head_ok) begin
        pointer <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pkt_valid) begin
      pkt_stream <= pick;
      pkt_cell <= head[pick];
    end
  end

  // Keep the order queue
  logic order_pop;
  logic order_write;

  assign order_pop = (offer_head && order_valid) || head_drop;
  assign order_write = token_push && !order_full && !(offer_head && !order_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      order_head <= order_head + 4'(order_pop);
      order_tail <= order_tail + 4'(order_write);
      order_count <= order_count + 5'(order_write) - 5'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_write) begin
      order_stream[order_tail] <= token_stream;
    end
  end

  // Count untracked packets
  // A stream that a switch moves onto its held packets has only untracked
  // packets, and a stream whose entry leaves the head while it is not ready
  // keeps that packet as untracked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untracked <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS_PER_PORT; stream++) begin
        logic [1:0] more;
        logic       less;
        more = 2'(accepted[stream] && (order_full || 4'(stream) != token_stream))
               + 2'(head_drop && queued[stream] && head_stream == 4'(stream));
        less = offer && !head_ok && pick == 4'(stream) && untracked[stream] != '0 && untracked[stream] != 4'd15;
        if (committed[stream]) begin
          untracked[stream] <= committed_count[stream] > 8'd15 ? 4'd15 : committed_count[stream][3:0];
        end else if (!queued[stream] && more == '0) begin
          untracked[stream] <= '0;
        end else if (5'(untracked[stream]) + 5'(more) - 5'(less) > 5'd15) begin
          untracked[stream] <= 4'd15;
        end else begin
          untracked[stream] <= untracked[stream] + 4'(more) - 4'(less);
        end
      end
    end
  end

endmodule
