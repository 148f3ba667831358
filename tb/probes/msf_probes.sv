// Internal checks of the writers and the switch controller

package msf_probe_pkg;

  // Packets of 256 bytes or more keep the accept rate that the done wait
  // bound assumes. Shorter ones, which some runs use on purpose, turn the
  // done check off around them.
  localparam int LEGAL_BEATS = 16;

  time last_short_ns = -1;

endpackage

// Watch a port for packets shorter than 256 bytes
module msf_probe_length (
  input logic clk,
  input logic valid,
  input logic ready,
  input logic last
);

  int beats;

  always @(posedge clk) begin
    if (valid && ready) begin
      if (last) begin
        if (beats + 1 < msf_probe_pkg::LEGAL_BEATS) msf_probe_pkg::last_short_ns = $time;
        beats <= 0;
      end else begin
        beats <= beats + 1;
      end
    end
  end

endmodule

module msf_probe_ingress #(
  parameter int QUIET_CYCLES = 32
) (
  input logic       clk,
  input logic       rst_n,
  input logic       port_enable,
  input logic       s_tvalid,
  input logic       s_tready,
  input logic       s_tlast,
  input logic       gate_enable,
  input logic       beat_valid,
  input logic [1:0] state_q,
  input logic       cell_start,
  input logic       slot_match,
  input logic       need_cell,
  input logic       alloc_valid
);

  localparam logic [1:0] WRITE = 2'd2;

  bit      in_packet;
  longint  quiet;
  longint  closed_after;
  longint  close_worst;
  longint  idle_checked;
  longint  write_checked;
  longint  write_empty;

  // Follow the packets that the port accepts
  always @(posedge clk) begin
    if (!port_enable) begin
      in_packet <= 1'b0;
    end else if (s_tvalid && s_tready) begin
      in_packet <= !s_tlast;
    end
  end

  // Close the gate once the port is quiet
  // The port is quiet from the first cycle with no TVALID, no open packet and
  // both resets high. Its logic may still finish the last packet's merge
  // answer, descriptor and release, so the gate must be closed only after
  // QUIET_CYCLES.
  always @(posedge clk) begin
    if (!port_enable || !rst_n || s_tvalid || in_packet) begin
      quiet <= 0;
      closed_after <= -1;
    end else begin
      quiet <= quiet + 1;
      if (!gate_enable && closed_after < 0) begin
        closed_after <= quiet;
        if (quiet > close_worst) close_worst <= quiet;
      end
      if (quiet >= QUIET_CYCLES) begin
        idle_checked <= idle_checked + 1;
        assert (!gate_enable)
          else $error("probe: %m: clock gate open after %0d quiet cycles", quiet);
      end
    end
  end

  // Never wait for a cell that the beat does not need
  always @(posedge clk) begin
    if (rst_n && beat_valid && state_q == WRITE && (cell_start || slot_match) && !need_cell) begin
      write_checked <= write_checked + 1;
      if (!alloc_valid) write_empty <= write_empty + 1;
      assert (alloc_valid)
        else $error("probe: %m: writer inside a cell with its prefetch empty");
    end
  end

  final begin
    $display("probe: %m gate closed at most %0d cycles into a quiet spell, %0d idle cycles checked", close_worst, idle_checked);
    $display("probe: %m writer checked in %0d cycles, prefetch empty in %0d", write_checked, write_empty);
  end

endmodule

module msf_probe_switch #(
  parameter int DONE_WAIT_LIMIT = 32,
  parameter int SHORT_MARGIN_NS = 200,
  parameter int HELD_AT_COMMIT_LIMIT = 47,
  parameter int HELD_LIMIT = 48
) (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       pkt_done_valid,
  input logic [3:0]       done_queue_pop,
  input logic [3:0][3:0]  done_queue_count,
  input logic             accept_transfer,
  input logic             select_take,
  input logic             select_done,
  input logic             sequencer_apply,
  input logic [1:0]       sequencer_action,
  input logic [5:0]       sequencer_stream,
  input logic [63:0]      stream_commit,
  input logic [63:0][7:0] stream_held_count
);

  localparam logic [1:0] ACTION_COMMIT = 2'd2;

  // Take lower limits from the command line, to see the checks fail
  int done_wait_limit = DONE_WAIT_LIMIT;
  int held_at_commit_limit = HELD_AT_COMMIT_LIMIT;

  initial begin
    void'($value$plusargs("probe_done_wait=%d", done_wait_limit));
    void'($value$plusargs("probe_held_at_switch=%d", held_at_commit_limit));
  end

  longint cycle;
  longint pushed [4][$];
  time    pushed_ns [4][$];
  longint wait_worst;
  longint wait_legal_worst;
  longint legal_dones;
  longint wait_total;
  longint dones;
  longint busy_cycles;
  longint held_worst;
  longint held_commit_worst;
  longint commits;

  // Time every done from its arrival to its selection
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        pushed[port].delete();
        pushed_ns[port].delete();
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (done_queue_pop[port]) begin
          longint waited;
          time arrived_ns;
          assert (pushed[port].size() != 0)
            else $error("probe: %m: done selected from an empty queue on port %0d", port);
          waited = cycle - pushed[port].pop_front();
          arrived_ns = pushed_ns[port].pop_front();
          dones <= dones + 1;
          wait_total <= wait_total + waited;
          if (waited > wait_worst) wait_worst <= waited;

          // Hold the wait to its bound where every packet around it was legal
          if (msf_probe_pkg::last_short_ns < 0 || msf_probe_pkg::last_short_ns + SHORT_MARGIN_NS < arrived_ns) begin
            legal_dones <= legal_dones + 1;
            if (waited > wait_legal_worst) wait_legal_worst <= waited;
            assert (waited <= done_wait_limit)
              else $error("probe: %m: a done of port %0d waited %0d cycles under legal traffic", port, waited);
          end
        end
        if (pkt_done_valid[port]) begin
          assert (done_queue_count[port] < 4'd8)
            else $error("probe: %m: done of port %0d posted into a full queue", port);
          pushed[port].push_back(cycle);
          pushed_ns[port].push_back($time);
        end
      end
      if (accept_transfer || select_take) busy_cycles <= busy_cycles + 1;
    end
  end

  // Bound the held packets of every stream
  always @(posedge clk) begin
    if (rst_n) begin
      for (int stream = 0; stream < 64; stream++) begin
        if (stream_held_count[stream] > held_worst) held_worst <= stream_held_count[stream];
        assert (stream_held_count[stream] <= HELD_LIMIT)
          else $error("probe: %m: stream %0d holds %0d packets", stream, stream_held_count[stream]);
      end
      if (sequencer_apply && sequencer_action == ACTION_COMMIT && stream_commit[sequencer_stream]) begin
        commits <= commits + 1;
        if (stream_held_count[sequencer_stream] > held_commit_worst) held_commit_worst <= stream_held_count[sequencer_stream];
        assert (stream_held_count[sequencer_stream] <= held_at_commit_limit)
          else $error("probe: %m: stream %0d switched onto %0d held packets", sequencer_stream, stream_held_count[sequencer_stream]);
      end
    end
  end

  final begin
    $display("probe: %m %0d dones, longest wait %0d cycles, mean %0.2f, accepts or takes in %0d of %0d cycles",
             dones, wait_worst, dones == 0 ? 0.0 : real'(wait_total) / real'(dones), busy_cycles, cycle);
    $display("probe: %m %0d dones under legal traffic, longest wait %0d cycles", legal_dones, wait_legal_worst);
    $display("probe: %m %0d switches, at most %0d packets held at a switch, %0d held at any time",
             commits, held_commit_worst, held_worst);
  end

endmodule

module msf_probe_egress (
  input logic            clk,
  input logic            rst_n,
  input logic            grant_any,
  input logic [2:0]      grant_tracker,
  input logic [2:0]      grant_beat,
  input logic            retire,
  input logic            push,
  input logic [3:0]      push_index,
  input logic [7:0][7:0] tracker_requested
);

  logic     pending;
  logic [2:0] index_held;
  logic [2:0] beat_held;
  int       checked = 0;

  // Check that a granted beat is marked requested in its tracker
  // A beat left unmarked is offered and read again, which costs a bank read
  // and shows at the ports only where the banks are short of reads. The
  // tracker moves down one place when the oldest retires in the same cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      if (pending) begin
        checked++;
        assert (tracker_requested[index_held][beat_held])
          else $error("probe: %m: beat %0d granted to tracker %0d is not marked requested", beat_held, index_held);
      end
      pending <= grant_any && !(retire && grant_tracker == 3'd0)
                 && !(push && push_index == {1'b0, retire ? grant_tracker - 3'd1 : grant_tracker});
      index_held <= retire ? grant_tracker - 3'd1 : grant_tracker;
      beat_held <= grant_beat;
    end
  end

  final begin
    $display("probe: %m %0d granted beats checked", checked);
  end

endmodule

bind msf_ingress msf_probe_ingress u_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .port_enable  (rst_pin_n),
  .s_tvalid     (s_tvalid),
  .s_tready     (s_tready),
  .s_tlast      (s_tlast),
  .gate_enable  (gate_enable),
  .beat_valid   (beat_valid),
  .state_q      (state_q),
  .cell_start   (cell_start),
  .slot_match   (slot_match),
  .need_cell    (need_cell),
  .alloc_valid  (alloc_valid)
);

bind msf_ingress msf_probe_length u_probe_length (
  .clk   (clk),
  .valid (s_tvalid),
  .ready (s_tready),
  .last  (s_tlast)
);

bind msf_egress msf_probe_length u_probe_length (
  .clk   (clk),
  .valid (m_tvalid),
  .ready (m_tready),
  .last  (m_tlast)
);

bind msf_switch msf_probe_switch u_probe (
  .clk               (clk),
  .rst_n             (rst_n),
  .pkt_done_valid    (pkt_done_valid),
  .done_queue_pop    (done_queue_pop),
  .done_queue_count  (done_queue_count),
  .accept_transfer   (accept_transfer),
  .select_take       (select_take),
  .select_done       (select_done),
  .sequencer_apply   (sequencer_apply),
  .sequencer_action  (sequencer_action),
  .sequencer_stream  (sequencer_stream),
  .stream_commit     (stream_commit),
  .stream_held_count (stream_held_count)
);

bind msf_egress msf_probe_egress u_probe (
  .clk               (control_clock),
  .rst_n             (rst_n),
  .grant_any         (grant_any),
  .grant_tracker     (grant_tracker),
  .grant_beat        (grant_beat),
  .retire            (retire),
  .push              (push),
  .push_index        (push_index),
  .tracker_requested (tracker_requested)
);
