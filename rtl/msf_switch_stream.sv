// Output stream state

module msf_switch_stream
  import msf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sequencer actions on this stream
  input  logic        apply_map,
  input  logic        apply_request,
  input  logic        apply_commit,
  input  logic        apply_abort,
  input  logic        apply_enable,
  input  logic [6:0]  apply_flow,

  // committed packet operations
  input  logic        accept_bound,
  input  logic        accept_pending,
  input  logic        accept_refuse,
  input  logic        accept_skip,
  input  logic [7:0]  accept_cell,
  input  logic        accept_rai,
  input  logic [3:0]  accept_cells,
  input  logic        take,
  input  logic [7:0]  take_next,
  input  logic        take_next_rai,

  input  logic [16:0] wait_time,
  input  logic [16:0] wait_deadline,
  input  logic        wait_none,
  input  logic [8:0]  hold_limit,
  input  logic        total_over,

  output logic        enable,
  output logic [6:0]  flow,
  output logic [7:0]  head,
  output logic [7:0]  count,
  output logic        gap,
  output logic        pending,
  output logic [6:0]  target,
  output logic        holding,
  output logic [7:0]  held_head,
  output logic [7:0]  held_count,
  output logic [8:0]  held_cells,
  output logic [1:0]  result,
  output logic        abort_pending,
  output logic        wait_active,
  output logic        ready,
  output logic        commit_ready
);

  logic        head_rai;
  logic        played;
  logic        waiting;
  logic [16:0] deadline;
  logic [16:0] wait_left;
  logic        queued;
  logic        decision;
  logic        wait_now;
  logic [9:0]  held_sum;
  logic        limit_over;

  // A pending switch stops the stream at a RAP head until it is decided
  assign queued = (count != 8'd0);
  assign decision = pending & queued & head_rai & !played;
  assign ready = enable & queued & !decision;
  assign commit_ready = enable & decision & holding;
  assign wait_now = enable & decision & !holding;
  assign wait_left = wait_time - deadline;
  assign wait_active = wait_now;

  assign held_sum = (holding ? 10'(held_cells) : 10'd0) + 10'(accept_cells);
  assign limit_over = (held_sum > 10'(hold_limit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      flow <= '0;
      count <= '0;
      gap <= 1'b0;
      head_rai <= 1'b0;
      pending <= 1'b0;
      target <= '0;
      holding <= 1'b0;
      held_count <= '0;
      held_cells <= '0;
      result <= SWITCH_NONE;
      abort_pending <= 1'b0;
      waiting <= 1'b0;
      played <= 1'b0;
    end else if (apply_map) begin
      enable <= apply_enable;
      flow <= apply_flow;
      count <= '0;
      gap <= 1'b0;
      pending <= 1'b0;
      holding <= 1'b0;
      held_count <= '0;
      held_cells <= '0;
      abort_pending <= 1'b0;
      waiting <= 1'b0;
      played <= 1'b0;
      if (pending) begin
        result <= SWITCH_CANCELLED;
      end
    end else if (apply_request) begin
      if (enable && apply_flow == flow) begin
        pending <= 1'b0;
        holding <= 1'b0;
        held_count <= '0;
        held_cells <= '0;
        abort_pending <= 1'b0;
        waiting <= 1'b0;
        played <= 1'b0;
        result <= SWITCH_CANCELLED;
      end else if (enable && !(pending && apply_flow == target)) begin
        pending <= 1'b1;
        target <= apply_flow;
        holding <= 1'b0;
        held_count <= '0;
        held_cells <= '0;
        abort_pending <= 1'b0;
        waiting <= 1'b0;
        played <= 1'b0;
      end
    end else if (apply_commit) begin
      if (commit_ready) begin
        flow <= target;
        head <= held_head;
        head_rai <= 1'b1;
        count <= held_count;
        gap <= 1'b0;
        pending <= 1'b0;
        holding <= 1'b0;
        held_count <= '0;
        held_cells <= '0;
        waiting <= 1'b0;
        played <= 1'b0;
        result <= SWITCH_DONE;
      end
    end else if (apply_abort) begin
      abort_pending <= 1'b0;
      held_count <= '0;
      held_cells <= '0;
    end else begin
      // Wait for the new flow's first RAP
      // The wait time runs only while some stream waits, so a deadline taken
      // at the start of a wait is reached after exactly the time-out. The
      // table clock can skip the cycle in which the deadline is reached, so
      // the wait ends once it has passed, and a time-out of zero ends it at
      // once.
      waiting <= wait_now;
      if (wait_now && !waiting) begin
        deadline <= wait_deadline;
        if (wait_none) begin
          played <= 1'b1;
        end
      end
      if (wait_now && waiting && !wait_left[16]) begin
        played <= 1'b1;
      end

      // Queue an accepted packet
      if (accept_bound) begin
        if (!queued) begin
          head <= accept_cell;
          head_rai <= accept_rai;
        end
        count <= count + 8'd1;
      end

      // Hold it for the pending switch
      // The packet that goes over either limit is held too, so the abort
      // drops its reference with the others. The held cells stay counted in
      // the total until the abort action drops them, and a packet that would
      // pass the total is left out of them.
      if (accept_pending) begin
        if (!holding) begin
          held_head <= accept_cell;
          held_count <= 8'd1;
        end else begin
          held_count <= held_count + 8'd1;
        end
        if (limit_over | total_over) begin
          pending <= 1'b0;
          holding <= 1'b0;
          if (!total_over) begin
            held_cells <= held_sum[8:0];
          end
          abort_pending <= 1'b1;
          result <= SWITCH_ABORTED;
        end else begin
          holding <= 1'b1;
          held_cells <= held_sum[8:0];
        end
      end

      // Stop taking the flow behind a packet left out on a full port
      // The packets of a flow are linked in one chain for all its streams,
      // so a stream with packets queued can take the next one only behind
      // the one that it left out. It starts again from an empty queue.
      if (accept_skip && queued) begin
        gap <= 1'b1;
      end

      // Leave it out on a full egress port
      // The request ends as at a limit, but the packet is neither held nor
      // counted, so the abort drops only the packets held before it.
      if (accept_refuse) begin
        pending <= 1'b0;
        holding <= 1'b0;
        abort_pending <= 1'b1;
        result <= SWITCH_ABORTED;
      end

      // Follow the link after a take
      if (take) begin
        if (count != 8'd1) begin
          head <= take_next;
          head_rai <= take_next_rai;
        end else begin
          gap <= 1'b0;
        end
        count <= count - 8'd1;
        played <= 1'b0;
      end
    end
  end

endmodule
