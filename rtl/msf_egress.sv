// Egress port

module msf_egress
  import msf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 rst_pin_n,
  input  logic                 open_clear,
  output logic [127:0]         m_tdata,
  output logic [15:0]          m_tkeep,
  output logic                 m_tlast,
  output logic [3:0]           m_tuser,
  output logic                 m_tvalid,
  input  logic                 m_tready,
  input  logic                 pkt_valid,
  input  logic [7:0]           pkt_cell,
  input  logic [3:0]           pkt_stream,
  output logic                 pkt_take,
  output logic                 pkt_done_valid,
  output logic [7:0]           pkt_done_cell,
  input  logic                 pkt_done_room,
  output logic                 sent_valid,
  output logic [3:0]           sent_stream,
  output logic                 dreq_valid,
  output logic [7:0]           dreq_cell,
  input  logic                 dresp_valid,
  input  cell_desc_t           dresp_desc,
  input  logic                 dresp_complete,
  input  logic [2:0]           slot,
  output logic [3:0]           rd_need,
  output logic [3:0][7:0]      rd_need_cell,
  output logic [3:0][3:0]      rd_need_older,
  output logic                 rd_start,
  input  logic [BANKS-1:0]     rd_grant,
  input  logic [3:0]           rd_read,
  input  logic [3:0][7:0]      rd_read_cell,
  output logic [3:0]           rd_join,
  input  logic                 rd_data_valid,
  input  logic [127:0]         rd_data
);

  // Reorder buffer of four cells, as the read-side model sized it
  localparam int DEPTH_CELLS = 4;
  localparam int ENTRIES = 8 * DEPTH_CELLS;
  localparam int ENTRY_BITS = 5;
  localparam int TRACKERS = 8;
  localparam int JOIN_TRACKERS = 4;
  localparam int JOIN_BITS = 2;
  localparam int TRACKER_BITS = 3;
  localparam int SLOTS = 4;
  localparam int PACKETS_HELD = 3;
  localparam int LOOKAHEAD = 8;
  localparam int READ_BANKS = 4;

  // Positions count beats in output order, modulo 128
  localparam int POSITION_BITS = 7;

  typedef logic [POSITION_BITS-1:0] position_t;
  typedef logic [TRACKER_BITS-1:0]  tracker_t;
  typedef logic [1:0]               slot_t;

  // Packets held, oldest at slot_head
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][7:0]  slot_cell;
  logic [SLOTS-1:0][3:0]  slot_stream;
  logic [SLOTS-1:0][6:0]  slot_beats;
  logic [SLOTS-1:0][6:0]  slot_arrived;
  logic [SLOTS-1:0]       slot_last_known;
  logic [SLOTS-1:0]       slot_done;
  logic [SLOTS-1:0]       slot_owed;
  slot_t                  slot_head;
  slot_t                  slot_tail;
  logic [2:0]             slot_count;

  // Next cell whose descriptor is read
  logic                   frontier_active;
  slot_t                  frontier_slot;
  logic [7:0]             frontier_cell;

  // Cells with a known descriptor, oldest at index 0
  logic [3:0]                     tracker_count;
  logic [TRACKERS-1:0][7:0]       tracker_cell;
  logic [TRACKERS-1:0][2:0]       tracker_start;
  logic [TRACKERS-1:0][2:0]       tracker_last_beat;
  logic [TRACKERS-1:0][3:0]       tracker_bytes;
  logic [TRACKERS-1:0]            tracker_last;
  slot_t [TRACKERS-1:0]           tracker_slot;
  position_t [TRACKERS-1:0]       tracker_base;
  position_t [TRACKERS-1:0]       tracker_offset;
  logic [TRACKERS-1:0][7:0]       tracker_requested;

  // Output order
  position_t head_position;
  position_t tail_position;

  // Needs as offered to the allocator, and as offered one cycle before
  tracker_t [BANKS-1:0] offer_tracker;
  logic [BANKS-1:0][2:0] offer_beat;
  tracker_t [BANKS-1:0] granted_offer_tracker;
  logic [BANKS-1:0][2:0] granted_offer_beat;
  logic                 retired;
  logic                 retired_before;

  // Reads in flight, two cycles from grant to data
  logic                  flight1_valid;
  logic [ENTRY_BITS-1:0] flight1_entry;
  slot_t                 flight1_slot;
  logic                  flight1_last;
  logic [3:0]            flight1_bytes;
  logic [3:0]            flight1_stream;
  logic                  flight2_valid;
  logic [ENTRY_BITS-1:0] flight2_entry;
  slot_t                 flight2_slot;
  logic                  flight2_last;
  logic [3:0]            flight2_bytes;
  logic [3:0]            flight2_stream;

  // Reorder buffer
  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0][127:0]  entry_data;
  logic [ENTRIES-1:0]         entry_last;
  logic [ENTRIES-1:0][3:0]    entry_bytes;
  logic [ENTRIES-1:0][3:0]    entry_stream;

  // Output register state
  logic out_valid;
  logic closing;
  logic open_packet;

  // Clock of everything but the port flags and the reorder buffer
  logic control_enable;
  logic control_clock;
  logic take_room;

  // Keep the port closed while the logic behind it is in reset
  // The port has its own reset synchronizer and a registered copy of the
  // core's synchronized reset beside its output, so the paths to TVALID stay
  // short.
  logic port_reset_n;
  logic port_enable;
  logic port_open;

  msf_reset_sync u_port_reset (
    .clk         (clk),
    .rst_in_n    (rst_pin_n),
    .test_mode   (test_mode),
    .rst_out_n   (port_reset_n),
    .port_enable (port_enable)
  );

  always_ff @(posedge clk) begin
    port_open <= rst_n;
  end

  logic [7:0] request_cell;
  logic load;

  // Decode the grant
  // The offer behind a grant was made two cycles earlier, and the trackers may have moved down since.
  logic      grant_any;
  tracker_t  grant_offer;
  logic [2:0] grant_beat;
  tracker_t  grant_tracker;
  logic [TRACKERS-1:0] grant_tracker_hit;

  always_comb begin
    grant_any = |rd_grant;
    grant_offer = '0;
    grant_beat = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_offer = grant_offer | (granted_offer_tracker[bank] & {TRACKER_BITS{rd_grant[bank]}});
      grant_beat = grant_beat | (granted_offer_beat[bank] & {3{rd_grant[bank]}});
    end
    grant_tracker = grant_offer - tracker_t'(retired) - tracker_t'(retired_before);
    for (int index = 0; index < TRACKERS; index++) begin
      grant_tracker_hit[index] = grant_any && grant_tracker == tracker_t'(index);
    end
  end

  // Keep the bank of read bank 0 of the allocator's next cycle, (t + 6) mod 8 in this one
  logic [BANKS-1:0] read_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_base <= BANKS'(1) << 6;
    end else begin
      read_base <= BANKS'(1) << (slot + 3'd7);
    end
  end

  // Find the beats of the oldest cells that the reads of this cycle could also give this port
  // Read bank j of this cycle is bank (t + 4 + j) mod 8, two below the bank that read_base marks.
  // The window is one beat short, so the beat was inside it when the offer now at the allocator was
  // made. That offer therefore names this beat or an older one of its bank, and the next offer does too.
  logic [READ_BANKS-1:0][BANKS-1:0]         reading_bank;
  logic [BANKS-1:0][JOIN_TRACKERS-1:0]      join_usable;
  logic [READ_BANKS-1:0][JOIN_TRACKERS-1:0] join_hit;
  tracker_t [READ_BANKS-1:0]                offered_tracker;

  always_comb begin
    logic [2:0] beat;
    position_t offset;
    for (int index = 0; index < READ_BANKS; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        reading_bank[index][bank] = read_base[(bank + BANKS + 2 - index) % BANKS];
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < JOIN_TRACKERS; index++) begin
        beat = 3'(bank) - tracker_start[index];
        offset = tracker_offset[index] + position_t'(beat);
        join_usable[bank][index] = 4'(index) < tracker_count && beat <= tracker_last_beat[index]
                                   && !tracker_requested[index][beat] && offset < position_t'(ENTRIES - 1);
      end
    end
  end

  // Leave out the beat that this port offers for the same bank in this cycle, since it may be granted
  // Read bank j of this cycle is read bank j - 1 of the allocator's current match. The offers are
  // taken from a copy of rd_need, which keeps this logic off the flip-flops that start the allocator's path.
  logic [READ_BANKS-2:0] offered_need;

  always_comb begin
    logic usable;
    logic offered;
    for (int index = 0; index < READ_BANKS; index++) begin
      offered_tracker[index] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        offered_tracker[index] = offered_tracker[index]
                                 | (offer_tracker[bank] & {TRACKER_BITS{reading_bank[index][bank]}});
      end
      offered_tracker[index] = offered_tracker[index] - tracker_t'(retired);
      for (int tracker = 0; tracker < JOIN_TRACKERS; tracker++) begin
        usable = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          usable = usable | (join_usable[bank][tracker] & reading_bank[index][bank]);
        end
        offered = 1'b0;
        if (index != 0) begin
          offered = offered_need[index - 1] && offered_tracker[index] == tracker_t'(tracker);
        end
        join_hit[index][tracker] = rd_read[index] && rd_read_cell[index] == tracker_cell[tracker]
                                   && usable && !offered;
      end
    end
  end

  // Work out the beat of each tracked cell in each read bank, binary and one-hot
  logic [READ_BANKS-1:0][JOIN_TRACKERS-1:0][2:0] read_bank_beat;
  logic [READ_BANKS-1:0][JOIN_TRACKERS-1:0][7:0] read_bank_beat_onehot;

  always_comb begin
    for (int index = 0; index < READ_BANKS; index++) begin
      for (int tracker = 0; tracker < JOIN_TRACKERS; tracker++) begin
        read_bank_beat[index][tracker] = slot + 3'd4 + 3'(index) - tracker_start[tracker];
        read_bank_beat_onehot[index][tracker] = 8'd1 << read_bank_beat[index][tracker];
      end
    end
  end

  // Join the read of the oldest such beat while this port has no grant
  logic                                     join_found;
  logic                                     join_valid;
  logic [READ_BANKS-1:0][JOIN_TRACKERS-1:0] join_pick;
  logic [READ_BANKS-1:0]                    join_read;
  tracker_t                                 join_tracker;
  logic [2:0]                               join_beat;

  always_comb begin
    join_found = 1'b0;
    join_pick = '0;
    for (int tracker = 0; tracker < JOIN_TRACKERS; tracker++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        if (join_hit[index][tracker] && !join_found) begin
          join_found = 1'b1;
          join_pick[index][tracker] = 1'b1;
        end
      end
    end
    join_valid = join_found && !grant_any;
    join_read = '0;
    join_tracker = '0;
    join_beat = '0;
    for (int index = 0; index < READ_BANKS; index++) begin
      for (int tracker = 0; tracker < JOIN_TRACKERS; tracker++) begin
        join_read[index] = join_read[index] | join_pick[index][tracker];
        join_tracker = join_tracker | (tracker_t'(tracker) & {TRACKER_BITS{join_pick[index][tracker]}});
        join_beat = join_beat | (read_bank_beat[index][tracker] & {3{join_pick[index][tracker]}});
      end
    end
  end

  assign rd_join = join_read & {READ_BANKS{join_valid}};

  // Mark the granted or joined beat
  logic [TRACKERS-1:0][7:0] requested_now;

  always_comb begin
    for (int index = 0; index < TRACKERS; index++) begin
      requested_now[index] = tracker_requested[index] | ({7'd0, grant_tracker_hit[index]} << grant_beat);
    end
    for (int tracker = 0; tracker < JOIN_TRACKERS; tracker++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        requested_now[tracker] = requested_now[tracker]
                                 | (read_bank_beat_onehot[index][tracker] & {8{join_valid && join_pick[index][tracker]}});
      end
    end
  end

  // Describe the granted beat for the reorder buffer
  slot_t                 grant_slot;
  logic                  grant_last;
  logic [3:0]            grant_bytes;
  logic [ENTRY_BITS-1:0] grant_entry;

  always_comb begin
    grant_slot = tracker_slot[grant_tracker];
    grant_last = tracker_last[grant_tracker] && grant_beat == tracker_last_beat[grant_tracker];
    grant_bytes = grant_last ? tracker_bytes[grant_tracker] : 4'd15;
    grant_entry = tracker_base[grant_tracker][ENTRY_BITS-1:0] + ENTRY_BITS'(grant_beat);
  end

  // Describe a joined beat one cycle later, beside the granted beats in flight
  // The trackers may have moved down by one in between.
  logic                  joined;
  logic [JOIN_BITS-1:0]  joined_offer;
  logic [2:0]            joined_beat;
  tracker_t              joined_tracker;
  slot_t                 joined_slot;
  logic                  joined_last;
  logic [3:0]            joined_bytes;
  logic [ENTRY_BITS-1:0] joined_entry;

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      joined <= 1'b0;
    end else begin
      joined <= join_valid;
    end
  end

  always_ff @(posedge control_clock) begin
    joined_offer <= join_tracker[JOIN_BITS-1:0];
    joined_beat <= join_beat;
  end

  always_comb begin
    joined_tracker = tracker_t'(joined_offer) - tracker_t'(retired);
    joined_slot = tracker_slot[joined_tracker];
    joined_last = tracker_last[joined_tracker] && joined_beat == tracker_last_beat[joined_tracker];
    joined_bytes = joined_last ? tracker_bytes[joined_tracker] : 4'd15;
    joined_entry = tracker_base[joined_tracker][ENTRY_BITS-1:0] + ENTRY_BITS'(joined_beat);
  end

  // Retire the oldest cell once every beat of it is requested
  logic retire;

  always_comb begin
    retire = tracker_count != 0 && tracker_requested[0] == 8'((9'd2 << tracker_last_beat[0]) - 9'd1);
  end

  // Take a descriptor answer
  logic       push;
  logic [2:0] push_beats_minus_one;
  logic [3:0] push_index;

  always_comb begin
    push = dresp_valid && dresp_complete;
    push_beats_minus_one = dresp_desc.last_beat;
    push_index = tracker_count - 4'(retire);
  end

  // Find the oldest beat still needed from each bank inside the window
  // The beat granted in this cycle is left out, because its request bit is set only at the clock edge.
  // A descriptor answered in this cycle is offered at once as the youngest cell, under the index that it takes.
  // Offsets come from tracker_offset, which follows the head, so no subtraction sits on this path.
  logic [BANKS-1:0]       need_next;
  logic [BANKS-1:0][7:0]  need_cell_next;
  tracker_t [BANKS-1:0]   need_tracker_next;
  logic [BANKS-1:0][2:0]  need_beat_next;
  position_t              tail_offset;

  assign tail_offset = tail_position - head_position;

  always_comb begin
    logic [2:0] beat;
    position_t offset;
    need_next = '0;
    need_cell_next = '0;
    need_tracker_next = '0;
    need_beat_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = TRACKERS - 1; index >= 0; index--) begin
        beat = 3'(bank) - tracker_start[index];
        offset = tracker_offset[index] + position_t'(beat);
        if (4'(index) < tracker_count && beat <= tracker_last_beat[index] && !tracker_requested[index][beat]
            && !(grant_tracker_hit[index] && rd_grant[bank]) && offset < position_t'(ENTRIES)) begin
          need_next[bank] = 1'b1;
          need_cell_next[bank] = tracker_cell[index];
          need_tracker_next[bank] = tracker_t'(index);
          need_beat_next[bank] = beat;
        end
      end
      beat = 3'(bank) - dresp_desc.start_bank;
      offset = tail_offset + position_t'(beat);
      if (!need_next[bank] && push && beat <= dresp_desc.last_beat && offset < position_t'(ENTRIES)) begin
        need_next[bank] = 1'b1;
        need_cell_next[bank] = request_cell;
        need_tracker_next[bank] = tracker_count[TRACKER_BITS-1:0];
        need_beat_next[bank] = beat;
      end
    end
  end

  // Rotate the needs into read-bank order
  logic [READ_BANKS-1:0]                    read_need_next;
  logic [READ_BANKS-1:0][7:0]               read_cell_next;
  logic [READ_BANKS-1:0][TRACKER_BITS+2:0]  read_key;

  always_comb begin
    read_need_next = '0;
    read_cell_next = '0;
    read_key = '0;
    for (int index = 0; index < READ_BANKS; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (read_base[(bank + BANKS - index) % BANKS]) begin
          read_need_next[index] = read_need_next[index] | need_next[bank];
          read_cell_next[index] = read_cell_next[index] | need_cell_next[bank];
          read_key[index] = read_key[index] | {need_tracker_next[bank], need_beat_next[bank]};
        end
      end
    end
  end

  // Order the oldest beats of the read banks
  // Trackers are kept oldest first, so tracker index and beat give the order without the ages.
  logic [READ_BANKS-1:0][READ_BANKS-1:0] read_older_next;

  always_comb begin
    for (int index = 0; index < READ_BANKS; index++) begin
      for (int other = 0; other < READ_BANKS; other++) begin
        read_older_next[index][other] = read_key[index] < read_key[other];
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      rd_need <= '0;
      offered_need <= '0;
    end else begin
      rd_need <= read_need_next;
      offered_need <= read_need_next[READ_BANKS-2:0];
    end
  end

  // Register the order off the diagonal only, and tie the diagonal low
  logic [READ_BANKS-1:0][READ_BANKS-1:0] read_older;

  always_ff @(posedge control_clock) begin
    for (int index = 0; index < READ_BANKS; index++) begin
      for (int other = 0; other < READ_BANKS; other++) begin
        if (other != index) begin
          read_older[index][other] <= read_older_next[index][other];
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < READ_BANKS; index++) begin
      for (int other = 0; other < READ_BANKS; other++) begin
        rd_need_older[index][other] = other != index && read_older[index][other];
      end
    end
  end

  always_ff @(posedge control_clock) begin
    rd_need_cell <= read_cell_next;
    offer_tracker <= need_tracker_next;
    offer_beat <= need_beat_next;
    granted_offer_tracker <= offer_tracker;
    granted_offer_beat <= offer_beat;
  end

  // Shift the trackers down on a retire, and add the new cell on top
  always_ff @(posedge control_clock) begin
    for (int index = 0; index < TRACKERS; index++) begin
      if (retire && index + 1 < TRACKERS) begin
        tracker_cell[index] <= tracker_cell[index + 1];
        tracker_start[index] <= tracker_start[index + 1];
        tracker_last_beat[index] <= tracker_last_beat[index + 1];
        tracker_bytes[index] <= tracker_bytes[index + 1];
        tracker_last[index] <= tracker_last[index + 1];
        tracker_slot[index] <= tracker_slot[index + 1];
        tracker_base[index] <= tracker_base[index + 1];
        tracker_offset[index] <= tracker_offset[index + 1] - position_t'(load);
        tracker_requested[index] <= requested_now[index + 1];
      end else if (!retire) begin
        tracker_offset[index] <= tracker_offset[index] - position_t'(load);
        tracker_requested[index] <= requested_now[index];
      end
      if (push && push_index == 4'(index)) begin
        tracker_cell[index] <= request_cell;
        tracker_start[index] <= dresp_desc.start_bank;
        tracker_last_beat[index] <= dresp_desc.last_beat;
        tracker_bytes[index] <= dresp_desc.last_bytes;
        tracker_last[index] <= dresp_desc.last;
        tracker_slot[index] <= frontier_slot;
        tracker_base[index] <= tail_position;
        tracker_offset[index] <= tail_offset - position_t'(load);
        tracker_requested[index] <= '0;
      end
    end
  end

  logic [3:0] tracker_count_next;
  position_t  tail_position_next;

  always_comb begin
    tracker_count_next = tracker_count - 4'(retire) + 4'(push);
    tail_position_next = tail_position;
    if (push) begin
      tail_position_next = tail_position + position_t'(push_beats_minus_one) + 1'b1;
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      tracker_count <= '0;
      retired <= 1'b0;
      retired_before <= 1'b0;
      tail_position <= '0;
    end else begin
      tracker_count <= tracker_count_next;
      retired <= retire;
      retired_before <= retired;
      tail_position <= tail_position_next;
    end
  end

  // Hold packets from the scheduler
  logic       take;
  logic       slot_retire;
  logic [2:0] slot_count_next;

  // Take a packet only in a cycle whose clock edge the control gate passes
  assign pkt_take = take_room & control_enable;

  always_comb begin
    take = pkt_valid && pkt_take;
    slot_retire = slot_valid[slot_head] && slot_done[slot_head] && !slot_owed[slot_head];
    slot_count_next = slot_count + 3'(take) - 3'(slot_retire);
  end

  // Follow the chain of cells, then the next packet held
  // A packet taken into the slot that the chain has reached starts the chain in the same cycle.
  slot_t      next_frontier_slot;
  slot_t      frontier_slot_next;
  logic       frontier_active_next;
  logic [7:0] frontier_cell_next;

  always_comb begin
    next_frontier_slot = frontier_slot + 1'b1;
    frontier_slot_next = frontier_slot;
    frontier_active_next = frontier_active;
    frontier_cell_next = frontier_cell;
    if (push && !dresp_desc.last) begin
      frontier_cell_next = dresp_desc.next_cell;
    end else if (push) begin
      frontier_slot_next = next_frontier_slot;
      frontier_active_next = 1'b0;
    end
    if (!frontier_active_next && slot_valid[frontier_slot_next]) begin
      frontier_active_next = 1'b1;
      frontier_cell_next = slot_cell[frontier_slot_next];
    end else if (!frontier_active_next && take && slot_tail == frontier_slot_next) begin
      frontier_active_next = 1'b1;
      frontier_cell_next = pkt_cell;
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      frontier_active <= 1'b0;
      frontier_slot <= '0;
    end else begin
      frontier_active <= frontier_active_next;
      frontier_slot <= frontier_slot_next;
    end
  end

  always_ff @(posedge control_clock) begin
    frontier_cell <= frontier_cell_next;
  end

  // Ask for the next descriptor as an answer comes in, while fewer than a window and a cell of beats are known
  logic      descriptor_room;
  position_t known_ahead;

  always_comb begin
    known_ahead = tail_position_next - head_position;
    descriptor_room = tracker_count_next < 4'(TRACKERS) && known_ahead < position_t'(ENTRIES + LOOKAHEAD);
  end

  logic       request_pending;
  logic       request_now;

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (!request_pending || dresp_valid) begin
      request_pending <= frontier_active_next && descriptor_room;
    end
  end

  always_ff @(posedge control_clock) begin
    if (!request_pending || dresp_valid) begin
      request_cell <= frontier_cell_next;
    end
  end

  // Ask for the first cell of a packet in the cycle in which the chain reaches it
  // No answer can be due while the chain is idle, so the room check sees only registers here.
  assign request_now = !request_pending && !frontier_active && frontier_active_next && descriptor_room;
  assign dreq_valid = request_pending | request_now;
  assign dreq_cell = request_pending ? request_cell : frontier_cell_next;

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
      slot_valid <= '0;
      take_room <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      take_room <= slot_count_next < 3'(PACKETS_HELD);
      if (take) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_tail <= slot_tail + 1'b1;
      end
      if (slot_retire) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head <= slot_head + 1'b1;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (take) begin
      slot_cell[slot_tail] <= pkt_cell;
      slot_stream[slot_tail] <= pkt_stream;
    end
  end

  // Count the beats of each packet as its descriptors and data come in
  logic packet_finished;

  assign packet_finished = rd_data_valid && slot_last_known[flight2_slot]
                           && slot_arrived[flight2_slot] + 7'd1 == slot_beats[flight2_slot];

  always_ff @(posedge control_clock) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (take && slot_tail == slot_t'(index)) begin
        slot_beats[index] <= '0;
        slot_arrived[index] <= '0;
        slot_last_known[index] <= 1'b0;
        slot_done[index] <= 1'b0;
      end else begin
        if (push && frontier_slot == slot_t'(index)) begin
          slot_beats[index] <= slot_beats[index] + 7'(push_beats_minus_one) + 7'd1;
          if (dresp_desc.last) begin
            slot_last_known[index] <= 1'b1;
          end
        end
        if (rd_data_valid && flight2_slot == slot_t'(index)) begin
          slot_arrived[index] <= slot_arrived[index] + 7'd1;
          if (packet_finished) begin
            slot_done[index] <= 1'b1;
          end
        end
      end
    end
  end

  // Report a packet once all its beats have left the banks
  // A finished packet keeps its slot until the switch controller has room
  // for its done, so a full slot set stops new takes and no done is lost.
  logic  post_any;
  slot_t post_slot;

  always_comb begin
    post_any = pkt_done_room && (slot_owed != '0);
    post_slot = '0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (slot_owed[index]) begin
        post_slot = slot_t'(index);
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      slot_owed <= '0;
      pkt_done_valid <= 1'b0;
    end else begin
      for (int index = 0; index < SLOTS; index++) begin
        if (packet_finished && flight2_slot == slot_t'(index)) begin
          slot_owed[index] <= 1'b1;
        end else if (post_any && post_slot == slot_t'(index)) begin
          slot_owed[index] <= 1'b0;
        end
      end
      pkt_done_valid <= post_any;
    end
  end

  always_ff @(posedge control_clock) begin
    pkt_done_cell <= slot_cell[post_slot];
  end

  // Carry the granted beat's place and flags alongside the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      flight1_valid <= grant_any;
      flight2_valid <= flight1_valid | joined;
    end
  end

  always_ff @(posedge control_clock) begin
    flight1_entry <= grant_entry;
    flight1_slot <= grant_slot;
    flight1_last <= grant_last;
    flight1_bytes <= grant_bytes;
    flight1_stream <= slot_stream[grant_slot];
    if (joined) begin
      flight2_entry <= joined_entry;
      flight2_slot <= joined_slot;
      flight2_last <= joined_last;
      flight2_bytes <= joined_bytes;
      flight2_stream <= slot_stream[joined_slot];
    end else begin
      flight2_entry <= flight1_entry;
      flight2_slot <= flight1_slot;
      flight2_last <= flight1_last;
      flight2_bytes <= flight1_bytes;
      flight2_stream <= flight1_stream;
    end
  end

  // Clock the reorder buffer only when data arrives
  // The enable comes from a flip-flop on the free-running clock, as the root gate needs it early.
  logic entry_clock;

  msf_clock_gate u_entry_clock_gate (
    .clk         (clk),
    .enable      (flight2_valid),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (rd_data_valid && flight2_entry == ENTRY_BITS'(index)) begin
        entry_data[index] <= rd_data;
        entry_last[index] <= flight2_last;
        entry_bytes[index] <= flight2_bytes;
        entry_stream[index] <= flight2_stream;
      end
    end
  end

  // Select the head entry from a one-hot copy of the head position
  logic [ENTRIES-1:0] head_select;
  logic               head_ready;
  logic [127:0]       head_data;
  logic               head_last;
  logic [3:0]         head_bytes;
  logic [3:0]         head_stream;

  always_comb begin
    head_ready = |(entry_valid & head_select);
    head_data = '0;
    head_last = 1'b0;
    head_bytes = '0;
    head_stream = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head_data = head_data | (entry_data[index] & {128{head_select[index]}});
      head_last = head_last | (entry_last[index] & head_select[index]);
      head_bytes = head_bytes | (entry_bytes[index] & {4{head_select[index]}});
      head_stream = head_stream | (entry_stream[index] & {4{head_select[index]}});
    end
  end

  // Move the head beat into the output register, straight from the banks when it arrives at the head
  // The data path advances on out_valid, not on TVALID, to keep the reset pin out of the wide enables.
  // A beat lost to the pin is harmless, because the core reset follows two cycles later.
  logic                  advance;
  logic                  fire;
  logic                  bypass;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  load_last;
  logic [3:0]            load_bytes;
  logic [15:0]           load_keep;

  always_comb begin
    head_entry = head_position[ENTRY_BITS-1:0];
    advance = out_valid && m_tready && port_open && port_reset_n;
    fire = m_tvalid && m_tready;
    bypass = !head_ready && rd_data_valid && flight2_entry == head_entry;
    load = (head_ready || bypass) && (!out_valid || advance);
    load_last = bypass ? flight2_last : head_last;
    load_bytes = bypass ? flight2_bytes : head_bytes;
    for (int index = 0; index < 16; index++) begin
      load_keep[index] = 4'(index) <= load_bytes;
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_position <= '0;
      head_select <= ENTRIES'(1);
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (load && head_select[index]) begin
          entry_valid[index] <= 1'b0;
        end
        if (rd_data_valid && !(bypass && load) && flight2_entry == ENTRY_BITS'(index)) begin
          entry_valid[index] <= 1'b1;
        end
      end
      if (load) begin
        head_position <= head_position + 1'b1;
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
    end
  end

  // Output register
  // During a core reset it is loaded with the closing beat if a packet was left open.
  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      out_valid <= open_packet;
      closing <= open_packet;
      m_tkeep <= '0;
      m_tlast <= 1'b1;
      m_tuser <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      closing <= 1'b0;
      m_tkeep <= load_keep;
      m_tlast <= load_last;
      m_tuser <= bypass ? flight2_stream : head_stream;
    end else if (advance) begin
      out_valid <= 1'b0;
      closing <= 1'b0;
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      m_tdata <= '0;
    end else if (load) begin
      m_tdata <= bypass ? rd_data : head_data;
    end
  end

  assign m_tvalid = out_valid & port_enable & port_open;

  // Wait for the first beat of a packet
  // The output is between packets and the head beat is neither held nor in flight. Later beats of the
  // packet may already be granted, because the allocator takes whatever bank is readable.
  assign rd_start = !out_valid && m_tlast && !head_ready
                    && !(flight1_valid && flight1_entry == head_entry)
                    && !(flight2_valid && flight2_entry == head_entry);

  // Record an open packet across a core reset
  // A core reset alone keeps this flag, and only a reset of both domains clears it.
  always_ff @(posedge clk) begin
    if (open_clear) begin
      open_packet <= 1'b0;
    end else if (fire) begin
      open_packet <= !m_tlast;
    end
  end

  // Count packets sent, but not the closing beat
  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= fire && m_tlast && !closing;
    end
  end

  always_ff @(posedge control_clock) begin
    sent_stream <= m_tuser;
  end

  // Gate the control clock while the port is idle
  // The gate stays open for three cycles after the last activity, so that the registers that copy
  // others settle before it closes, and opens in the cycle after an offer arrives. The reset opens
  // it too, so every reset of two cycles or more reaches these registers.
  logic control_busy;
  logic [1:0] busy_history;

  assign control_busy = pkt_valid || slot_count != 0 || slot_owed != '0 || pkt_done_valid || tracker_count != 0
                        || frontier_active || request_pending || rd_need != '0 || offered_need != '0 || joined
                        || flight1_valid || flight2_valid || retired || retired_before || entry_valid != '0
                        || out_valid || sent_valid || dresp_valid || rd_data_valid || grant_any || !rst_n;

  always_ff @(posedge clk) begin
    busy_history <= {busy_history[0], control_busy};
    control_enable <= control_busy || busy_history != 2'b00;
  end

  msf_clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

endmodule
