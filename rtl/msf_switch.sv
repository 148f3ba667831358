// Switch controller

module msf_switch
  import msf_pkg::*;
#(
  parameter int NUM_FLOWS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // accepted packets from the merge
  input  logic                  acc_valid,
  output logic                  acc_ready,
  input  logic [1:0]            acc_port,
  input  logic [6:0]            acc_flow,
  input  logic [7:0]            acc_cell,
  input  logic [3:0]            acc_cells,
  input  logic                  acc_rai,
  output logic                  accr_valid,
  output logic                  accr_drop,
  output logic                  accr_full,

  // packets to the egress ports
  output logic [PORTS-1:0]      pkt_valid,
  output logic [PORTS-1:0][7:0] pkt_cell,
  output logic [PORTS-1:0][3:0] pkt_stream,
  input  logic [PORTS-1:0]      pkt_take,
  input  logic [PORTS-1:0]      pkt_done_valid,
  input  logic [PORTS-1:0][7:0] pkt_done_cell,
  output logic [PORTS-1:0]      pkt_done_room,

  // packet releases to the cell manager
  output logic                  rel_valid,
  output logic [7:0]            rel_cell,
  input  logic                  rel_ready,

  // control registers
  input  logic                  cfg_map_we,
  input  logic [5:0]            cfg_map_stream,
  input  logic                  cfg_map_enable,
  input  logic [6:0]            cfg_map_flow,
  input  logic                  cfg_switch_we,
  input  logic [5:0]            cfg_switch_stream,
  input  logic [6:0]            cfg_switch_flow,
  input  logic [5:0]            stat_stream,
  output logic [31:0]           stat_data,
  input  logic [15:0]           switch_timeout,
  input  logic [8:0]            hold_limit,

  // egress share
  output logic [PORTS-1:0]      egress_drop,
  output logic [PORTS-1:0][5:0] egress_cells,
  output logic [PORTS-1:0][4:0] order_depth
);

  localparam logic [1:0] OP_ACCEPT = 2'd0;
  localparam logic [1:0] OP_TAKE = 2'd1;
  localparam logic [1:0] OP_DONE = 2'd2;
  localparam logic [1:0] OP_DROP = 2'd3;

  localparam logic [1:0] ACTION_MAP = 2'd0;
  localparam logic [1:0] ACTION_REQUEST = 2'd1;
  localparam logic [1:0] ACTION_COMMIT = 2'd2;
  localparam logic [1:0] ACTION_ABORT = 2'd3;

  localparam logic [1:0] SEQUENCER_IDLE = 2'd0;
  localparam logic [1:0] SEQUENCER_WAIT = 2'd1;
  localparam logic [1:0] SEQUENCER_APPLY = 2'd2;

  localparam int RELEASE_DEPTH = 4;
  localparam int DONE_DEPTH = 8;
  localparam logic [7:0] HELD_TOTAL_LIMIT = 8'd188;
  localparam logic [7:0] PORT_SHARE = 8'd48;
  localparam int FLOW_BITS = (NUM_FLOWS > 64) ? 7 : ((NUM_FLOWS > 32) ? 6 : 5);

  logic table_clk;

  // Stream table
  logic [STREAMS-1:0]      stream_enable;
  logic [STREAMS-1:0][6:0] stream_flow;
  logic [STREAMS-1:0][7:0] stream_head;
  logic [STREAMS-1:0][7:0] stream_count;
  logic [STREAMS-1:0]      stream_gap;
  logic [STREAMS-1:0]      stream_pending;
  logic [STREAMS-1:0][6:0] stream_target;
  logic [STREAMS-1:0]      stream_holding;
  logic [STREAMS-1:0][7:0] stream_held_head;
  logic [STREAMS-1:0][7:0] stream_held_count;
  logic [STREAMS-1:0][8:0] stream_held_cells;
  logic [STREAMS-1:0][1:0] stream_result;
  logic [STREAMS-1:0]      stream_abort;
  logic [STREAMS-1:0]      stream_waiting;
  logic [STREAMS-1:0]      stream_ready;
  logic [STREAMS-1:0]      stream_commit;

  // Operation stage
  logic                    op_valid;
  logic [1:0]              op_kind;
  logic [7:0]              op_cell;
  logic [5:0]              op_stream;
  logic [1:0]              op_port;
  logic [6:0]              op_flow;
  logic [3:0]              op_cells;
  logic                    op_rai;

  // Packet table, indexed by first cell, and flow table
  logic [6:0]              ref_count [CELLS];
  logic [7:0]              link [CELLS];
  logic [CELLS-1:0]        link_rai;
  logic [3:0]              packet_cells [CELLS];
  logic [7:0]              flow_last [NUM_FLOWS];
  logic [NUM_FLOWS-1:0]    flow_valid;

  // Sequencer
  logic [1:0]              sequencer_state;
  logic [1:0]              sequencer_state_next;
  logic [1:0]              sequencer_action;
  logic [5:0]              sequencer_stream;
  logic                    sequencer_enable;
  logic [6:0]              sequencer_flow;
  logic                    sequencer_apply;

  // Egress side
  logic [STREAMS-1:0]      busy;
  logic [PORTS-1:0]        take_event;

  // Time base for switch waits
  // It advances only while a stream waits. A stream that starts to wait
  // takes the deadline from the value that the time base has next cycle.
  // A stream waits from the cycle in which its head asks for it, so the table
  // clock runs from then on, even when nothing else changes the tables.
  // One bit more than the time-out tells a passed deadline from a coming one.
  logic [16:0] wait_time;
  logic [16:0] wait_time_next;
  logic [16:0] wait_deadline;
  logic        wait_none;
  logic        any_waiting;

  assign any_waiting = |stream_waiting;
  assign wait_time_next = wait_time + 17'(any_waiting);
  assign wait_deadline = wait_time_next + 17'(switch_timeout);
  assign wait_none = switch_timeout == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_time <= '0;
    end else begin
      wait_time <= wait_time_next;
    end
  end

  // Operations, as the stream table and the table clock gate see them
  logic                    accept_transfer;
  logic                    select_take;
  logic                    select_done;
  logic                    walk_issue;
  logic                    op_accept;
  logic                    accept_commit;
  logic                    take_commit;
  logic [STREAMS-1:0]      match_bound;
  logic [STREAMS-1:0]      match_pending;
  logic [STREAMS-1:0]      share_refuse;
  logic [STREAMS-1:0]      share_skip;
  logic [7:0]              commit_link;
  logic                    commit_link_rai;
  logic                    total_over;

  // Stream table
  assign sequencer_apply = (sequencer_state == SEQUENCER_APPLY);

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic selected;

    assign selected = sequencer_apply & (sequencer_stream == 6'(stream));

    msf_switch_stream u_stream (
      .clk            (table_clk),
      .rst_n          (rst_n),
      .apply_map      (selected & (sequencer_action == ACTION_MAP)),
      .apply_request  (selected & (sequencer_action == ACTION_REQUEST)),
      .apply_commit   (selected & (sequencer_action == ACTION_COMMIT)),
      .apply_abort    (selected & (sequencer_action == ACTION_ABORT)),
      .apply_enable   (sequencer_enable),
      .apply_flow     (sequencer_flow),
      .accept_bound   (op_accept & match_bound[stream]),
      .accept_pending (op_accept & match_pending[stream]),
      .accept_refuse  (op_accept & share_refuse[stream]),
      .accept_skip    (accept_commit & share_skip[stream]),
      .accept_cell    (op_cell),
      .accept_rai     (op_rai),
      .accept_cells   (op_cells),
      .take           (take_commit & (op_stream == 6'(stream))),
      .take_next      (commit_link),
      .take_next_rai  (commit_link_rai),
      .wait_time      (wait_time),
      .wait_deadline  (wait_deadline),
      .wait_none      (wait_none),
      .hold_limit     (hold_limit),
      .total_over     (total_over),
      .enable         (stream_enable[stream]),
      .flow           (stream_flow[stream]),
      .head           (stream_head[stream]),
      .count          (stream_count[stream]),
      .gap            (stream_gap[stream]),
      .pending        (stream_pending[stream]),
      .target         (stream_target[stream]),
      .holding        (stream_holding[stream]),
      .held_head      (stream_held_head[stream]),
      .held_count     (stream_held_count[stream]),
      .held_cells     (stream_held_cells[stream]),
      .result         (stream_result[stream]),
      .abort_pending  (stream_abort[stream]),
      .wait_active    (stream_waiting[stream]),
      .ready          (stream_ready[stream]),
      .commit_ready   (stream_commit[stream])
    );
  end

  // Table clock gate
  // The tables change only in the operation stage, in a sequencer action
  // and while a stream waits, and each of those is known a cycle ahead.
  logic table_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= 1'b1;
    end else begin
      table_enable <= accept_transfer | select_take | select_done | walk_issue | op_valid
                      | (sequencer_state != SEQUENCER_IDLE) | any_waiting;
    end
  end

  msf_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  // Queues into the pipeline
  logic [PORTS-1:0]       take_queue_valid;
  logic [PORTS-1:0][11:0] take_queue_data;
  logic [PORTS-1:0]       take_queue_full;
  logic [PORTS-1:0]       take_queue_pop;
  logic [PORTS-1:0]       done_queue_valid;
  logic [PORTS-1:0][7:0]  done_queue_cell;
  logic [PORTS-1:0]       done_queue_pop;
  logic [PORTS-1:0][3:0]  done_queue_count;

  assign take_event = pkt_take & pkt_valid;

  for (genvar port = 0; port < PORTS; port++) begin : g_port_queue
    msf_queue #(
      .WIDTH        (12),
      .DEPTH        (2),
      .POINTER_BITS (1)
    ) u_take_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (take_event[port]),
      .push_data ({pkt_stream[port], pkt_cell[port]}),
      .pop       (take_queue_pop[port]),
      .valid     (take_queue_valid[port]),
      .data      (take_queue_data[port]),
      .full      (take_queue_full[port]),
      .count     ()
    );

    msf_queue #(
      .WIDTH        (8),
      .DEPTH        (DONE_DEPTH),
      .POINTER_BITS (3)
    ) u_done_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (pkt_done_valid[port]),
      .push_data (pkt_done_cell[port]),
      .pop       (done_queue_pop[port]),
      .valid     (done_queue_valid[port]),
      .data      (done_queue_cell[port]),
      .full      (),
      .count     (done_queue_count[port])
    );
  end

  // Offer room for a done while three more fit
  // Dones wait behind accepts and takes, so short packets can fill the
  // queues. The flag is a cycle old and the port posts from a register, so
  // two dones can already be on their way when the port reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_done_room <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        pkt_done_room[port] <= (done_queue_count[port] <= 4'(DONE_DEPTH - 3));
      end
    end
  end

  // Release queue
  logic       release_push;
  logic [2:0] release_count;

  msf_queue #(
    .WIDTH        (8),
    .DEPTH        (RELEASE_DEPTH),
    .POINTER_BITS (2)
  ) u_release_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (release_push),
    .push_data (op_cell),
    .pop       (rel_ready),
    .valid     (rel_valid),
    .data      (rel_cell),
    .full      (),
    .count     (release_count)
  );

  // Queues of dropped packets, (egress port, first cell, packet count)
  logic        walk_a_push;
  logic        walk_b_push;
  logic [17:0] walk_a_data;
  logic [17:0] walk_b_data;
  logic        walk_a_valid;
  logic        walk_b_valid;
  logic [17:0] walk_a_head;
  logic [17:0] walk_b_head;
  logic        walk_a_full;
  logic        walk_b_full;
  logic        walk_a_pop;
  logic        walk_b_pop;

  msf_queue #(
    .WIDTH        (18),
    .DEPTH        (2),
    .POINTER_BITS (1)
  ) u_walk_queue_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (walk_a_push),
    .push_data (walk_a_data),
    .pop       (walk_a_pop),
    .valid     (walk_a_valid),
    .data      (walk_a_head),
    .full      (walk_a_full),
    .count     ()
  );

  msf_queue #(
    .WIDTH        (18),
    .DEPTH        (2),
    .POINTER_BITS (1)
  ) u_walk_queue_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (walk_b_push),
    .push_data (walk_b_data),
    .pop       (walk_b_pop),
    .valid     (walk_b_valid),
    .data      (walk_b_head),
    .full      (walk_b_full),
    .count     ()
  );

  // Configuration writes, {switch, stream, enable, flow}
  logic        config_push;
  logic [14:0] config_push_data;
  logic        config_valid;
  logic [14:0] config_data;
  logic        config_pop;

  assign config_push = cfg_map_we | cfg_switch_we;
  assign config_push_data = cfg_map_we ? {1'b0, cfg_map_stream, cfg_map_enable, cfg_map_flow}
                                       : {1'b1, cfg_switch_stream, 1'b0, cfg_switch_flow};

  msf_queue #(
    .WIDTH        (15),
    .DEPTH        (4),
    .POINTER_BITS (2)
  ) u_config_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (config_push),
    .push_data (config_push_data),
    .pop       (config_pop),
    .valid     (config_valid),
    .data      (config_data),
    .full      (),
    .count     ()
  );

  // Walk of dropped queues, one packet at a time
  logic       walk_active;
  logic [1:0] walk_port;
  logic [7:0] walk_cell;
  logic [7:0] walk_left;
  logic       walk_inflight;
  logic       drop_commit;

  assign walk_a_pop = !walk_active & walk_a_valid;
  assign walk_b_pop = !walk_active & !walk_a_valid & walk_b_valid;
  assign drop_commit = op_valid & (op_kind == OP_DROP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_inflight <= 1'b0;
    end else begin
      if (walk_a_pop | walk_b_pop) begin
        walk_active <= 1'b1;
      end else if (drop_commit && walk_left == 8'd1) begin
        walk_active <= 1'b0;
      end
      if (walk_issue) begin
        walk_inflight <= 1'b1;
      end else if (drop_commit) begin
        walk_inflight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_a_pop) begin
      {walk_port, walk_cell, walk_left} <= walk_a_head;
    end else if (walk_b_pop) begin
      {walk_port, walk_cell, walk_left} <= walk_b_head;
    end else if (drop_commit) begin
      walk_cell <= commit_link;
      walk_left <= walk_left - 8'd1;
    end
  end

  // Select one operation a cycle
  // An accepted packet always goes first. Done and drop operations go in
  // only while the release queue has room for every release in flight.
  logic             release_room;
  logic [1:0]       take_pointer;
  logic [1:0]       done_pointer;
  logic             take_pick_valid;
  logic [1:0]       take_pick;
  logic             done_pick_valid;
  logic [1:0]       done_pick;

  assign accept_transfer = acc_valid & acc_ready;

  always_comb begin
    release_room = (release_count + 3'(op_valid & op_kind[1])) < 3'(RELEASE_DEPTH);
    take_pick_valid = 1'b0;
    take_pick = '0;
    done_pick_valid = 1'b0;
    done_pick = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (take_queue_valid[2'(take_pointer + 2'(offset))]) begin
        take_pick_valid = 1'b1;
        take_pick = 2'(take_pointer + 2'(offset));
      end
      if (done_queue_valid[2'(done_pointer + 2'(offset))]) begin
        done_pick_valid = 1'b1;
        done_pick = 2'(done_pointer + 2'(offset));
      end
    end
    select_take = !accept_transfer & take_pick_valid;
    select_done = !accept_transfer & !take_pick_valid & done_pick_valid & release_room;
    walk_issue = !accept_transfer & !take_pick_valid & !select_done & walk_active & !walk_inflight
                 & release_room;
    take_queue_pop = '0;
    done_queue_pop = '0;
    if (select_take) begin
      take_queue_pop[take_pick] = 1'b1;
    end
    if (select_done) begin
      done_queue_pop[done_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      take_pointer <= '0;
      done_pointer <= '0;
    end else begin
      op_valid <= accept_transfer | select_take | select_done | walk_issue;
      if (select_take) begin
        take_pointer <= take_pick + 2'd1;
      end
      if (select_done) begin
        done_pointer <= done_pick + 2'd1;
      end
    end
  end

  // The port bits of the stream carry the egress port of a done or a drop
  always_ff @(posedge clk) begin
    op_flow <= acc_flow;
    op_cells <= acc_cells;
    op_rai <= acc_rai;
    op_stream <= {take_pick, take_queue_data[take_pick][11:8]};
    if (accept_transfer) begin
      op_kind <= OP_ACCEPT;
      op_cell <= acc_cell;
    end else if (select_take) begin
      op_kind <= OP_TAKE;
      op_cell <= take_queue_data[take_pick][7:0];
    end else if (select_done) begin
      op_kind <= OP_DONE;
      op_cell <= done_queue_cell[done_pick];
      op_stream[5:4] <= done_pick;
    end else begin
      op_kind <= OP_DROP;
      op_cell <= walk_cell;
      op_stream[5:4] <= walk_port;
    end
  end

  assign op_port = op_stream[5:4];

  // Stream matches of an accepted packet
  // They are compared in the transfer cycle with the holding state, so the
  // operation stage only applies the egress share. A sequencer action never
  // falls between the two cycles. An accept in the operation stage changes
  // the pending, holding and gap state only of streams of its own flow, so a
  // packet of that flow waits a cycle (see acc_ready). A stream with a gap
  // skips its flow's packets, and its port counts them as left out.
  logic [STREAMS-1:0]    bound_next;
  logic [STREAMS-1:0]    pending_next;
  logic [PORTS-1:0]      gapped_next;
  logic [PORTS-1:0][7:0] share_next;
  logic [PORTS-1:0][7:0] hold_next;
  logic [STREAMS-1:0]    early_bound;
  logic [STREAMS-1:0]    early_pending;
  logic [PORTS-1:0]      early_gapped;
  logic [PORTS-1:0][7:0] share_add;
  logic [PORTS-1:0][7:0] hold_add;

  // Cells that the packet adds to each port's share and to the held total
  // Each matching stream adds the packet's cells, in one adder tree a port.
  always_comb begin
    gapped_next = '0;
    share_next = '0;
    hold_next = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      bound_next[stream] = stream_enable[stream] & (stream_flow[stream] == acc_flow) & !stream_gap[stream];
      pending_next[stream] = stream_enable[stream] & stream_pending[stream]
                             & (stream_target[stream] == acc_flow)
                             & (stream_holding[stream] | acc_rai);
      if (stream_enable[stream] && stream_flow[stream] == acc_flow && stream_gap[stream]) begin
        gapped_next[stream / STREAMS_PER_PORT] = 1'b1;
      end
      share_next[stream / STREAMS_PER_PORT] = share_next[stream / STREAMS_PER_PORT]
                                              + 8'(acc_cells & {4{bound_next[stream] | pending_next[stream]}});
      hold_next[stream / STREAMS_PER_PORT] = hold_next[stream / STREAMS_PER_PORT]
                                             + 8'(acc_cells & {4{pending_next[stream]}});
    end
  end

  always_ff @(posedge clk) begin
    if (accept_transfer) begin
      early_bound <= bound_next;
      early_pending <= pending_next;
      early_gapped <= gapped_next;
      share_add <= share_next;
      hold_add <= hold_next;
    end
  end

  // Operation stage
  // Each operation reads the tables and decides here, and its packet-table
  // write lands one cycle later from registers. The next operation reads
  // that write through a one-entry bypass. The flow table and the streams
  // are still written here, so the link check against flow_valid sees the
  // last decrement of the packet before in the same cycle.
  logic [STREAMS-1:0] match_any;
  logic               flow_in_range;
  logic [6:0]         commit_count;
  logic               commit_drop;
  logic [7:0]         commit_last;
  logic               commit_last_valid;
  logic [6:0]         commit_ref;
  logic [3:0]         commit_cells;
  logic               commit_decrement;
  logic               commit_link_write;

  // Packet-table write stage
  logic [CELLS-1:0]   ref_write_row;
  logic               ref_write_valid;
  logic [7:0]         ref_write_cell;
  logic [6:0]         ref_write_value;
  logic [CELLS-1:0]   link_write_row;
  logic               link_write_valid;
  logic [7:0]         link_write_index;
  logic [7:0]         link_write_cell;
  logic               link_write_rai;
  logic               cells_write;
  logic [3:0]         cells_write_value;

  assign op_accept = op_valid & (op_kind == OP_ACCEPT);
  assign flow_in_range = (op_flow < 7'(NUM_FLOWS));

  // Egress share
  // A port that the packet would take past its share is left out whole, and
  // its streams that would have held the packet abort their requests. Its
  // streams with packets queued then skip the flow until their queues are
  // empty, if another stream takes the packet (see msf_switch_stream).
  logic [PORTS-1:0][5:0] port_cells;
  logic [PORTS-1:0][7:0] share_sum;
  logic [PORTS-1:0]      share_full;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      share_sum[port] = 8'(port_cells[port]) + share_add[port];
      share_full[port] = (share_sum[port] > PORT_SHARE);
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      match_bound[stream] = early_bound[stream] & !share_full[stream / STREAMS_PER_PORT];
      match_pending[stream] = early_pending[stream] & !share_full[stream / STREAMS_PER_PORT];
      share_refuse[stream] = early_pending[stream] & share_full[stream / STREAMS_PER_PORT];
      share_skip[stream] = early_bound[stream] & share_full[stream / STREAMS_PER_PORT];
    end
    match_any = match_bound | match_pending;
    commit_count = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      commit_count = commit_count + 7'(match_any[stream]);
    end
  end

  // The flow's last packet is live while its count is above zero, which
  // flow_valid tracks, so no count is read for an accept.
  assign commit_drop = !(|match_any);
  assign commit_last = flow_last[op_flow[FLOW_BITS-1:0]];
  assign commit_last_valid = flow_in_range & flow_valid[op_flow[FLOW_BITS-1:0]];

  // Read through the write in flight
  always_comb begin
    commit_ref = ref_count[op_cell];
    if (ref_write_valid && ref_write_cell == op_cell) begin
      commit_ref = ref_write_value;
    end
    commit_cells = packet_cells[op_cell];
    if (cells_write && ref_write_cell == op_cell) begin
      commit_cells = cells_write_value;
    end
    commit_link = link[op_cell];
    commit_link_rai = link_rai[op_cell];
    if (link_write_valid && link_write_index == op_cell) begin
      commit_link = link_write_cell;
      commit_link_rai = link_write_rai;
    end
  end

  assign accept_commit = op_accept & !commit_drop;
  assign take_commit = op_valid & (op_kind == OP_TAKE);
  assign commit_decrement = op_valid & op_kind[1];
  assign commit_link_write = accept_commit & commit_last_valid;
  assign release_push = commit_decrement & (commit_ref == 7'd1);

  // Register the writes with their rows decoded
  // A packet is linked behind the flow's last packet only while some stream
  // still holds that packet. Otherwise its cell may already be free and in
  // use by another flow, and the new packet reaches the streams as a head.
  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      ref_write_row <= '0;
      ref_write_valid <= 1'b0;
      cells_write <= 1'b0;
      link_write_row <= '0;
      link_write_valid <= 1'b0;
    end else begin
      for (int row = 0; row < CELLS; row++) begin
        ref_write_row[row] <= (accept_commit | commit_decrement) & (op_cell == 8'(row));
        link_write_row[row] <= commit_link_write & (commit_last == 8'(row));
      end
      ref_write_valid <= accept_commit | commit_decrement;
      cells_write <= accept_commit;
      link_write_valid <= commit_link_write;
    end
  end

  always_ff @(posedge table_clk) begin
    ref_write_cell <= op_cell;
    ref_write_value <= op_accept ? commit_count : commit_ref - 7'd1;
    cells_write_value <= op_cells;
    link_write_index <= commit_last;
    link_write_cell <= op_cell;
    link_write_rai <= op_rai;
  end

  // Table writes
  always_ff @(posedge table_clk) begin
    for (int row = 0; row < CELLS; row++) begin
      if (ref_write_row[row]) begin
        ref_count[row] <= ref_write_value;
      end
      if (ref_write_row[row] && cells_write) begin
        packet_cells[row] <= cells_write_value;
      end
      if (link_write_row[row]) begin
        link[row] <= link_write_cell;
        link_rai[row] <= link_write_rai;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      flow_valid <= '0;
    end else begin
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        if (release_push && flow_last[flow] == op_cell) begin
          flow_valid[flow] <= 1'b0;
        end
      end
      if (accept_commit && flow_in_range) begin
        flow_valid[op_flow[FLOW_BITS-1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (accept_commit && flow_in_range) begin
      flow_last[op_flow[FLOW_BITS-1:0]] <= op_cell;
    end
  end

  // Held cells of all streams
  // A packet held by several streams counts once for each of them, also for
  // a stream that it takes past the hold limit, but not for the streams of
  // a full egress port, which leave it out. When it would take the total
  // past the limit, every request that holds it aborts. The total drops by a
  // stream's held cells when an action switches them in or drops them.
  logic [10:0]        held_sum_total;
  logic [7:0]         held_total;
  logic               held_clear;
  logic [8:0]         held_released;

  // Check the total in the operation stage
  // Each port's held cells were multiplied out in the transfer cycle, so
  // the check only adds those of the ports that take the packet.
  always_comb begin
    held_sum_total = 11'(held_total);
    for (int port = 0; port < PORTS; port++) begin
      if (!share_full[port]) begin
        held_sum_total = held_sum_total + 11'(hold_add[port]);
      end
    end
  end

  assign total_over = (held_sum_total > 11'(HELD_TOTAL_LIMIT));

  always_comb begin
    case (sequencer_action)
      ACTION_MAP: begin
        held_clear = 1'b1;
      end
      ACTION_REQUEST: begin
        held_clear = stream_enable[sequencer_stream]
                     & ((stream_flow[sequencer_stream] == sequencer_flow)
                        | !(stream_pending[sequencer_stream] & (stream_target[sequencer_stream] == sequencer_flow)));
      end
      ACTION_COMMIT: begin
        held_clear = stream_commit[sequencer_stream];
      end
      default: begin
        held_clear = 1'b1;
      end
    endcase
    held_released = (sequencer_apply & held_clear) ? stream_held_cells[sequencer_stream] : 9'd0;
  end

  // An accept never reaches this stage in the cycle of a sequencer action,
  // because the sequencer applies only once no accept is in the pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_total <= '0;
    end else if (op_accept & !total_over) begin
      held_total <= held_sum_total[7:0];
    end else begin
      held_total <= held_total - held_released[7:0];
    end
  end

  // Answer the merge in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accr_valid <= 1'b0;
    end else begin
      accr_valid <= op_accept;
    end
  end

  // A packet that only full ports would have read is dropped as full
  always_ff @(posedge clk) begin
    accr_drop <= commit_drop;
    accr_full <= |(share_full | early_gapped);
  end

  // Count each port's queued cells
  // An accept adds its cells for every stream of the port that takes it, and
  // a done or a drop takes one stream's cells off the port that it names.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_cells <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (op_accept && !share_full[port]) begin
          port_cells[port] <= share_sum[port][5:0];
        end else if (commit_decrement && op_port == 2'(port)) begin
          port_cells[port] <= port_cells[port] - 6'(commit_cells);
        end
      end
    end
  end

  assign egress_cells = port_cells;
  assign egress_drop = (share_full | early_gapped) & {PORTS{op_accept}};

  // Accept one packet a cycle, and none while the sequencer changes a stream
  // A packet of the flow that the operation stage accepts waits a cycle.
  logic acc_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_open <= 1'b0;
    end else begin
      acc_open <= (sequencer_state_next == SEQUENCER_IDLE);
    end
  end

  assign acc_ready = acc_open & !(op_accept & (op_flow == acc_flow));

  // Egress schedulers
  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] frozen;

  always_comb begin
    frozen = '0;
    if (sequencer_state != SEQUENCER_IDLE) begin
      frozen[sequencer_stream] = 1'b1;
    end
  end

  assign eligible = stream_ready & ~busy & ~frozen;

  // Streams that took an accepted packet, and streams that a switch moved onto their held packets
  logic [STREAMS-1:0] order_accepted;
  logic [STREAMS-1:0] order_committed;
  logic [STREAMS-1:0] stream_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_accepted <= '0;
    end else begin
      order_accepted <= match_bound & {STREAMS{op_accept}};
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      order_committed[stream] = sequencer_apply && sequencer_action == ACTION_COMMIT
                                && sequencer_stream == 6'(stream) && stream_commit[stream];
      stream_queued[stream] = stream_count[stream] != '0;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_sched
    msf_switch_sched u_sched (
      .clk             (clk),
      .rst_n           (rst_n),
      .eligible        (eligible[port * STREAMS_PER_PORT +: STREAMS_PER_PORT]),
      .ready           (stream_ready[port * STREAMS_PER_PORT +: STREAMS_PER_PORT]),
      .queued          (stream_queued[port * STREAMS_PER_PORT +: STREAMS_PER_PORT]),
      .head            (stream_head[port * STREAMS_PER_PORT +: STREAMS_PER_PORT]),
      .accepted        (order_accepted[port * STREAMS_PER_PORT +: STREAMS_PER_PORT]),
      .committed       (order_committed[port * STREAMS_PER_PORT +: STREAMS_PER_PORT]),
      .committed_count (stream_held_count[port * STREAMS_PER_PORT +: STREAMS_PER_PORT]),
      .room            (!take_queue_full[port]),
      .order_count     (order_depth[port]),
      .pkt_take        (pkt_take[port]),
      .pkt_valid       (pkt_valid[port]),
      .pkt_cell        (pkt_cell[port]),
      .pkt_stream      (pkt_stream[port])
    );
  end

  // A taken stream is busy until its take commits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (take_event[port]) begin
          busy[{2'(port), pkt_stream[port]}] <= 1'b1;
        end
      end
      if (take_commit) begin
        busy[op_stream] <= 1'b0;
      end
    end
  end

  // Sequencer for stream map writes, switch requests, switches and aborts
  // Each action waits until no accepted packet is in the pipeline and the
  // stream is neither offered nor being taken, then changes the stream in
  // one cycle and queues the packets that it drops.
  logic       abort_any;
  logic [5:0] abort_pick;
  logic       commit_any;
  logic [5:0] commit_pick;
  logic       sequencer_start;
  logic       sequencer_quiet;
  logic [1:0] sequencer_port;

  always_comb begin
    abort_any = |stream_abort;
    commit_any = |stream_commit;
    abort_pick = '0;
    commit_pick = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (stream_abort[stream]) begin
        abort_pick = 6'(stream);
      end
      if (stream_commit[stream]) begin
        commit_pick = 6'(stream);
      end
    end
  end

  assign sequencer_start = (sequencer_state == SEQUENCER_IDLE) & !walk_a_full & !walk_b_full
                     & (abort_any | commit_any | config_valid);
  assign config_pop = sequencer_start & !abort_any & !commit_any;
  assign sequencer_port = sequencer_stream[5:4];
  assign sequencer_quiet = !acc_open & !op_accept & !busy[sequencer_stream]
                     & !(pkt_valid[sequencer_port] & (pkt_stream[sequencer_port] == sequencer_stream[3:0]));

  always_comb begin
    sequencer_state_next = sequencer_state;
    case (sequencer_state)
      SEQUENCER_IDLE: begin
        if (sequencer_start) begin
          sequencer_state_next = SEQUENCER_WAIT;
        end
      end
      SEQUENCER_WAIT: begin
        if (sequencer_quiet) begin
          sequencer_state_next = SEQUENCER_APPLY;
        end
      end
      default: begin
        sequencer_state_next = SEQUENCER_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer_state <= SEQUENCER_IDLE;
    end else begin
      sequencer_state <= sequencer_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sequencer_start) begin
      if (abort_any) begin
        sequencer_action <= ACTION_ABORT;
        sequencer_stream <= abort_pick;
      end else if (commit_any) begin
        sequencer_action <= ACTION_COMMIT;
        sequencer_stream <= commit_pick;
      end else begin
        sequencer_action <= config_data[14] ? ACTION_REQUEST : ACTION_MAP;
        sequencer_stream <= config_data[13:8];
      end
      sequencer_enable <= config_data[7];
      sequencer_flow <= config_data[6:0];
    end
  end

  // Queue the packets that the action drops
  logic       held_drop;
  logic       request_taken;

  always_comb begin
    held_drop = ((stream_pending[sequencer_stream] & stream_holding[sequencer_stream]) | stream_abort[sequencer_stream])
                & (stream_held_count[sequencer_stream] != 8'd0);
    request_taken = stream_enable[sequencer_stream]
                    & !(stream_pending[sequencer_stream] & (stream_target[sequencer_stream] == sequencer_flow));
    walk_a_push = 1'b0;
    walk_b_push = 1'b0;
    if (sequencer_apply) begin
      case (sequencer_action)
        ACTION_MAP: begin
          walk_a_push = (stream_count[sequencer_stream] != 8'd0);
          walk_b_push = held_drop;
        end
        ACTION_REQUEST: begin
          walk_b_push = held_drop & request_taken;
        end
        ACTION_COMMIT: begin
          walk_a_push = stream_commit[sequencer_stream];
        end
        default: begin
          walk_b_push = held_drop;
        end
      endcase
    end
    walk_a_data = {sequencer_port, stream_head[sequencer_stream], stream_count[sequencer_stream]};
    walk_b_data = {sequencer_port, stream_held_head[sequencer_stream], stream_held_count[sequencer_stream]};
  end

  // Status of one stream, in the SWITCH register's read layout
  always_ff @(posedge clk) begin
    stat_data <= {stream_enable[stat_stream], 8'd0, stream_flow[stat_stream], 4'd0,
                  stream_result[stat_stream], stream_holding[stat_stream],
                  stream_pending[stat_stream], 1'b0, stream_target[stat_stream]};
  end

endmodule
