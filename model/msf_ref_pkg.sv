// Hackberry-MSF reference model

package msf_ref_pkg;

  localparam int PORTS = 4;
  localparam int STREAMS = 64;
  localparam int STREAMS_PER_PORT = 16;
  localparam int CELLS = 256;
  localparam int CELL_BYTES = 128;
  localparam int BEAT_BYTES = 16;
  localparam int MAX_CELLS = 12;
  localparam int MAX_BEATS = 96;
  localparam int WINDOW = 32;

  // Admission and holding limits of the shared buffer
  localparam int PREFETCH_CELLS = 8;
  localparam int ADMIT_CELLS = PORTS * MAX_CELLS + PREFETCH_CELLS;
  localparam int HELD_TOTAL_LIMIT = 188;
  localparam int EGRESS_SHARE = 48;
  localparam int HELD_AT_SWITCH_LIMIT = EGRESS_SHARE - 1;

  // Port counters, in register order
  localparam int CNT_RX = 0;
  localparam int CNT_ACCEPTED = 1;
  localparam int CNT_DUPLICATE = 2;
  localparam int CNT_LATE = 3;
  localparam int CNT_BAD_FLOW = 4;
  localparam int CNT_NO_STREAM = 5;
  localparam int CNT_MALFORMED = 6;
  localparam int CNT_SHORT = 7;
  localparam int CNT_OVERSIZE = 8;
  localparam int CNT_ADMIT_DROP = 9;
  localparam int CNT_EGRESS_FULL = 10;
  localparam int PORT_COUNTERS = 11;

  // Switch results
  localparam int RESULT_NONE = 0;
  localparam int RESULT_SWITCHED = 1;
  localparam int RESULT_ABORTED = 2;
  localparam int RESULT_CANCELLED = 3;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_FREE_CELLS = 12'h008;
  localparam logic [11:0] ADDR_RESYNC = 12'h010;
  localparam logic [11:0] ADDR_SWITCH_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_HOLD_LIMIT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4D53_4601;

  // Cycles of doubt around a register write, for packets decided near it
  localparam longint WRITE_SLACK = 40;

  function automatic logic [11:0] egress_drop_addr(int port);
    return 12'h020 + 12'(4 * port);
  endfunction

  function automatic logic [11:0] egress_cells_addr(int port);
    return 12'h030 + 12'(4 * port);
  endfunction

  function automatic logic [11:0] stream_map_addr(int stream);
    return 12'h100 + 12'(4 * stream);
  endfunction

  function automatic logic [11:0] switch_addr(int stream);
    return 12'h200 + 12'(4 * stream);
  endfunction

  function automatic logic [11:0] sent_addr(int stream);
    return 12'h300 + 12'(4 * stream);
  endfunction

  function automatic logic [11:0] port_count_addr(int port, int counter);
    return 12'h400 + 12'(64 * port) + 12'(4 * counter);
  endfunction

  function automatic logic [11:0] flow_accepted_addr(int flow);
    return 12'h800 + 12'(4 * flow);
  endfunction

  function automatic logic [11:0] flow_duplicate_addr(int flow);
    return 12'hA00 + 12'(4 * flow);
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      CNT_RX: return "RX";
      CNT_ACCEPTED: return "ACCEPTED";
      CNT_DUPLICATE: return "DUPLICATE";
      CNT_LATE: return "LATE";
      CNT_BAD_FLOW: return "BAD_FLOW";
      CNT_NO_STREAM: return "NO_STREAM";
      CNT_MALFORMED: return "MALFORMED";
      CNT_SHORT: return "SHORT";
      CNT_OVERSIZE: return "OVERSIZE";
      CNT_ADMIT_DROP: return "ADMIT_DROP";
      CNT_EGRESS_FULL: return "EGRESS_FULL";
      default: return "?";
    endcase
  endfunction

  // Random numbers, independent of the simulator's generator
  class msf_rng;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One packet as built by the bench
  class msf_packet;
    byte unsigned data[$];
    int unsigned tag;
    int flow;
    int seq;
    string note;

    // Build an RTP/UDP/IPv4 packet carrying one TS packet at byte 40
    static function msf_packet build(int flow, int seq, int length, bit rap, int unsigned tag);
      msf_packet packet = new();
      int payload_end;
      packet.tag = tag;
      packet.flow = flow;
      packet.seq = seq & 16'hFFFF;
      packet.note = "";
      for (int i = 0; i < length; i++) begin
        packet.data.push_back(byte'(((tag * 16'h9E37) >> (i % 13)) + i * 8'h3B + (i >> 4)));
      end

      // IPv4 header
      packet.set(0, 8'h45);
      packet.set(1, 8'h00);
      packet.set16(2, length);
      packet.set16(4, tag[15:0]);
      packet.set16(6, 16'h4000);
      packet.set(8, 8'd64);
      packet.set(9, 8'd17);
      packet.set16(10, 16'h0000);
      packet.set(12, 8'd10);
      packet.set(13, 8'd0);
      packet.set(14, 8'(flow));
      packet.set(15, 8'd1);
      packet.set(16, 8'd239);
      packet.set(17, 8'd1);
      packet.set(18, 8'(flow));
      packet.set(19, 8'd1);
      packet.ipv4_checksum();

      // UDP header
      packet.set16(20, 16'd5004);
      packet.set16(22, 16'd5004);
      packet.set16(24, (length - 20) & 16'hFFFF);
      packet.set16(26, 16'h0000);

      // RTP header, tag in the timestamp, flow in the SSRC
      packet.set(28, 8'h80);
      packet.set(29, 8'd33);
      packet.set16(30, seq & 16'hFFFF);
      packet.set32(32, tag);
      packet.set32(36, 32'h5353_0000 | flow);

      // TS header and adaptation field
      packet.set(40, 8'h47);
      packet.set(41, 8'h01);
      packet.set(42, 8'h00);
      packet.set(43, 8'h30 | (seq & 15));
      packet.set(44, 8'd7);
      packet.set(45, rap ? 8'h50 : 8'h10);
      payload_end = (length < 52) ? length : 52;
      for (int i = 46; i < payload_end; i++) packet.set(i, 8'hFF);
      return packet;
    endfunction

    function void set(int index, int value);
      if (index < data.size()) data[index] = byte'(value);
    endfunction

    function void set16(int index, int value);
      set(index, value >> 8);
      set(index + 1, value);
    endfunction

    function void set32(int index, int unsigned value);
      set16(index, int'(value >> 16));
      set16(index + 2, int'(value & 32'hFFFF));
    endfunction

    function int get(int index);
      return (index < data.size()) ? int'(data[index]) : 0;
    endfunction

    function void ipv4_checksum();
      int unsigned sum = 0;
      set16(10, 0);
      for (int i = 0; i < 20; i += 2) sum += (get(i) << 8) | get(i + 1);
      while (sum >> 16) sum = (sum & 16'hFFFF) + (sum >> 16);
      set16(10, ~sum & 16'hFFFF);
    endfunction

    function int length();
      return data.size();
    endfunction

    function int beats();
      return (data.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function logic [127:0] beat_data(int beat);
      logic [127:0] word = '0;
      for (int i = 0; i < BEAT_BYTES; i++) begin
        if (beat * BEAT_BYTES + i < data.size()) word[8 * i +: 8] = data[beat * BEAT_BYTES + i];
      end
      return word;
    endfunction

    function logic [15:0] beat_keep(int beat);
      int count = data.size() - beat * BEAT_BYTES;
      if (count >= BEAT_BYTES) return 16'hFFFF;
      return 16'((1 << count) - 1);
    endfunction

    // Fields as the ingress reads them
    function bit is_short();
      return data.size() <= 3 * BEAT_BYTES;
    endfunction

    function bit is_malformed();
      return get(0) != 8'h45 || get(9) != 17 || get(28) >> 6 != 2;
    endfunction

    function bit is_oversize();
      return data.size() > MAX_BEATS * BEAT_BYTES;
    endfunction

    function bit is_rap();
      return (get(28) & 8'h1F) == 0 && get(40) == 8'h47 && (get(43) & 8'h20) != 0 &&
             get(44) != 0 && (get(45) & 8'h40) != 0;
    endfunction

    function int sequence_number();
      return (get(30) << 8) | get(31);
    endfunction

    // What an egress must carry for it
    function int out_length();
      return is_oversize() ? MAX_BEATS * BEAT_BYTES : data.size();
    endfunction

    function int out_beats();
      return (out_length() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function int cells();
      return (out_length() + CELL_BYTES - 1) / CELL_BYTES;
    endfunction

    function string describe();
      string text = $sformatf("tag %0d flow %0d seq %0d len %0d", tag, flow, sequence_number(), data.size());
      if (is_rap()) text = {text, " RAP"};
      if (note != "") text = {text, " ", note};
      return text;
    endfunction
  endclass

  // One packet as offered on one ingress port
  class msf_send;
    msf_packet packet;
    int port;
    longint cycle;
    int outcome;
    bit optional;
    bit tie;
    bit delivered;
    bit admission_dropped;

    // Egress ports that read it, that may have left it out, and that sent it
    bit [PORTS-1:0] readers;
    bit [PORTS-1:0] share_doubt;
    bit [PORTS-1:0] delivered_on;
  endclass

  // A packet counted in an egress port's share for one stream
  class msf_share_entry;
    msf_send send;
    int cells;
  endclass

  // Merge entry of one flow
  class msf_flow_state;
    bit valid;
    int expected;
    bit [WINDOW-1:0] window;
    int late_count;

    // Decide one packet, and update the entry
    function int decide(int seq, int resync);
      int distance;
      int offset;
      seq &= 16'hFFFF;
      if (!valid) begin
        valid = 1;
        expected = (seq + 1) & 16'hFFFF;
        window = 1;
        late_count = 0;
        return CNT_ACCEPTED;
      end
      distance = (seq - expected) & 16'hFFFF;
      if (distance < 16'h8000) begin
        int shift = distance + 1;
        window = (shift >= WINDOW) ? 1 : ((window << shift) | 1);
        expected = (seq + 1) & 16'hFFFF;
        late_count = 0;
        return CNT_ACCEPTED;
      end
      offset = (expected - 1 - seq) & 16'hFFFF;
      if (offset < WINDOW) begin
        if (window[offset]) return CNT_DUPLICATE;
        window[offset] = 1;
        late_count = 0;
        return CNT_ACCEPTED;
      end
      if (resync != 0 && late_count + 1 >= resync) begin
        expected = (seq + 1) & 16'hFFFF;
        window = 1;
        late_count = 0;
        return CNT_ACCEPTED;
      end
      late_count++;
      return CNT_LATE;
    endfunction
  endclass

  // One output stream: binding, switch state and the order check
  class msf_stream;
    int index;
    bit enabled;
    int flow;

    // Checker position
    bit has_flow;
    int cur_flow;
    int next_index;
    int sent;

    // Stream map write not yet seen at the egress
    bit map_pending;
    bit map_enable;
    int map_flow;
    longint map_start;
    longint map_end;

    // Switch request
    bit sw_pending;
    int sw_flow;
    bit sw_holding;
    int sw_held_cells;
    int sw_result;
    longint sw_start;
    longint sw_end;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      enabled = 0;
      flow = 0;
      has_flow = 0;
      cur_flow = 0;
      next_index = 0;
      sent = 0;
      map_pending = 0;
      sw_pending = 0;
      sw_holding = 0;
      sw_held_cells = 0;
      sw_result = RESULT_NONE;
      sw_flow = 0;
    endfunction
  endclass

  // The model and scoreboard
  class msf_ref_model;
    int num_flows;
    int resync;
    int switch_timeout;
    int hold_limit;

    msf_flow_state flows[128];
    msf_send accepted[128][$];
    msf_stream streams[STREAMS];
    msf_packet by_tag[int unsigned];
    msf_send sends[$];

    // Counters
    int port_count[PORTS][PORT_COUNTERS];
    int port_doubt[PORTS][PORT_COUNTERS];
    int flow_accepted[128];
    int flow_duplicate[128];
    longint event_cycles[$];
    int event_keys[$];

    // Admission is in doubt while the buffer may be full
    bit admission_doubt;

    // Exact admission, while no cell leaves the buffer
    bit admission_exact;
    int reserved_cells;

    longint sent_cycles[STREAMS][$];

    // Egress shares, as upper bounds: a packet stays counted for a stream
    // until the stream sends it or a later packet, or the block is idle
    msf_share_entry share_queue[STREAMS][$];
    int flow_doubt[128];
    int share_doubt_packets[PORTS];

    int errors;
    string first_error;
    real first_error_time;
    int delivered_packets;
    int most_held_at_switch;
    bit verbose;

    function new(int num_flows);
      this.num_flows = num_flows;
      for (int s = 0; s < STREAMS; s++) streams[s] = new(s);
      for (int f = 0; f < 128; f++) flows[f] = new();
      errors = 0;
      first_error = "";
      verbose = 0;
      core_reset();
    endfunction

    function void error(string message);
      if (errors == 0) begin
        first_error = message;
        first_error_time = $realtime;
      end
      errors++;
      if (errors <= 40) $display("[%0t] ERROR %s", $time, message);
    endfunction

    // Core reset clears all but the packets known by tag
    function void core_reset();
      resync = 4;
      switch_timeout = 4096;
      hold_limit = 64;
      admission_doubt = 0;
      admission_exact = 0;
      reserved_cells = 0;
      for (int f = 0; f < 128; f++) begin
        flows[f].valid = 0;
        accepted[f].delete();
        flow_accepted[f] = 0;
        flow_duplicate[f] = 0;
        flow_doubt[f] = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        streams[s].reset();
        sent_cycles[s].delete();
        share_queue[s].delete();
      end
      for (int p = 0; p < PORTS; p++) share_doubt_packets[p] = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < PORT_COUNTERS; c++) begin
          port_count[p][c] = 0;
          port_doubt[p][c] = 0;
        end
      end
      sends.delete();
      event_cycles.delete();
      event_keys.delete();
    endfunction

    function void remember(msf_packet packet);
      by_tag[packet.tag] = packet;
    endfunction

    function void count(int port, int counter, longint cycle);
      port_count[port][counter]++;
      event_cycles.push_back(cycle);
      event_keys.push_back(PORT_COUNTERS * port + counter);
    endfunction

    // Does some stream, or a switch holding for it, read this flow
    function bit flow_has_reader(int flow, bit rap);
      for (int s = 0; s < STREAMS; s++) begin
        if (streams[s].enabled && streams[s].flow == flow) return 1;
        if (streams[s].enabled && streams[s].sw_pending && streams[s].sw_flow == flow &&
            (streams[s].sw_holding || rap)) return 1;
      end
      return 0;
    endfunction

    // Beat 0 of the packets that started in one cycle, in port order
    function void ingress_batch(msf_send batch[$]);
      if (admission_exact) admit_batch(batch);
      for (int i = 0; i < batch.size(); i++) begin
        for (int j = 0; j < i; j++) begin
          if (batch[j].packet.flow == batch[i].packet.flow && batch[j].outcome == CNT_ACCEPTED) begin
            if (batch[j].packet.tag == batch[i].packet.tag) begin
              port_doubt[batch[i].port][CNT_ACCEPTED]++;
              port_doubt[batch[i].port][CNT_DUPLICATE]++;
              port_doubt[batch[j].port][CNT_ACCEPTED]++;
              port_doubt[batch[j].port][CNT_DUPLICATE]++;
            end else begin
              batch[i].tie = 1;
              batch[j].tie = 1;
            end
          end
        end
        ingress_packet(batch[i]);
      end
    endfunction

    // Admit the starts of one cycle while the unreserved cells reach the
    // admission floor, and drop them otherwise. All starts of a cycle see the
    // room left before it, which the floor sizes for four of them.
    function void admit_batch(msf_send batch[$]);
      int room = unreserved_cells();
      foreach (batch[i]) batch[i].admission_dropped = room < ADMIT_CELLS;
      if (verbose) $display("[%0t] model: admission room %0d cells for %0d starts", $time, room, batch.size());
    endfunction

    // Cells neither stored nor reserved, while no cell leaves the buffer
    function int unreserved_cells();
      return CELLS - reserved_cells;
    endfunction

    // Decide one packet as the ingress and the merge will
    function void ingress_packet(msf_send send);
      msf_packet packet = send.packet;
      int port = send.port;
      int flow = packet.flow;
      int outcome;
      sends.push_back(send);
      remember(packet);
      count(port, CNT_RX, send.cycle);
      send.optional = admission_doubt;
      if (send.admission_dropped) outcome = CNT_ADMIT_DROP;
      else if (packet.is_short()) outcome = CNT_SHORT;
      else if (packet.is_malformed()) outcome = CNT_MALFORMED;
      else if (flow >= num_flows) outcome = CNT_BAD_FLOW;
      else begin
        outcome = flows[flow].decide(packet.sequence_number(), resync);
        if (outcome == CNT_ACCEPTED && !flow_has_reader(flow, packet.is_rap())) outcome = CNT_NO_STREAM;
      end
      send.outcome = outcome;
      if (outcome == CNT_ACCEPTED && share_take(send)) begin
        port_doubt[port][CNT_ACCEPTED]++;
        port_doubt[port][CNT_EGRESS_FULL]++;
        if (packet.is_oversize()) port_doubt[port][CNT_OVERSIZE]++;
        flow_doubt[flow]++;
      end
      if (outcome == CNT_ACCEPTED && packet.is_oversize()) count(port, CNT_OVERSIZE, send.cycle);
      count(port, outcome, send.cycle);
      if (outcome == CNT_ACCEPTED) begin
        if (admission_exact) reserved_cells += packet.cells();
        flow_accepted[flow]++;
        accepted[flow].push_back(send);
        hold_for_switches(send);
      end
      if (outcome == CNT_DUPLICATE) flow_duplicate[flow]++;
      if (verbose) $display("[%0t] model: port %0d %s -> %s", $time, port, packet.describe(), counter_name(outcome));
    endfunction

    // Does a stream take an accepted packet of its flow
    function bit stream_takes(msf_stream stream, int flow, bit rap);
      if (!stream.enabled) return 0;
      if (stream.flow == flow) return 1;
      return stream.sw_pending && stream.sw_flow == flow && (stream.sw_holding || rap);
    endfunction

    // Cells that an egress port may have queued for its streams
    function int share_upper(int port);
      int total = 0;
      for (int s = STREAMS_PER_PORT * port; s < STREAMS_PER_PORT * (port + 1); s++) begin
        foreach (share_queue[s][i]) total += share_queue[s][i].cells;
      end
      return total;
    endfunction

    // Count an accepted packet into the shares of the ports that read it.
    // A port that may pass its 48 cells may leave the packet out, which is
    // free to the port's read-out timing, so the packet is optional there.
    // Returns 1 when every port that reads it may leave it out.
    function bit share_take(msf_send send);
      int cells = send.packet.cells();
      int added[PORTS];
      bit all_doubt = 1;
      for (int p = 0; p < PORTS; p++) added[p] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_takes(streams[s], send.packet.flow, send.packet.is_rap())) begin
          added[s / STREAMS_PER_PORT] += cells;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (added[p] == 0) continue;
        send.readers[p] = 1;
        if (share_upper(p) + added[p] > EGRESS_SHARE) begin
          send.share_doubt[p] = 1;
          share_doubt_packets[p]++;
          if (share_doubt_packets[p] == 1 || verbose) begin
            $display("[%0t] model: egress %0d may be past its share of %0d cells (up to %0d queued) at %s", $time, p,
                     EGRESS_SHARE, share_upper(p), send.packet.describe());
          end
        end else begin
          all_doubt = 0;
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_takes(streams[s], send.packet.flow, send.packet.is_rap())) begin
          msf_share_entry entry = new();
          entry.send = send;
          entry.cells = cells;
          share_queue[s].push_back(entry);
        end
      end
      return all_doubt;
    endfunction

    // A stream sent a packet, so it holds none accepted before it
    function void share_release(int s, msf_send send);
      while (share_queue[s].size() != 0 && share_queue[s][0].send.cycle <= send.cycle) begin
        void'(share_queue[s].pop_front());
      end
    endfunction

    // The block is idle, so no port holds a packet
    function void share_idle();
      for (int s = 0; s < STREAMS; s++) share_queue[s].delete();
    endfunction

    // A full egress port ended a pending switch
    function void share_abort(int s);
      streams[s].sw_pending = 0;
      streams[s].sw_holding = 0;
      streams[s].sw_held_cells = 0;
      streams[s].sw_result = RESULT_ABORTED;
    endfunction

    // Copies of one packet whose order of decision is free: either copy may
    // be the one accepted
    function void copies_either(msf_packet packet);
      msf_send copies[$];
      foreach (sends[i]) if (sends[i].packet == packet) copies.push_back(sends[i]);
      foreach (copies[i]) begin
        if (copies[i].outcome == CNT_ACCEPTED || copies[i].outcome == CNT_DUPLICATE) begin
          port_doubt[copies[i].port][CNT_ACCEPTED]++;
          port_doubt[copies[i].port][CNT_DUPLICATE]++;
        end
      end
    endfunction

    // Cells held for pending switches, over all streams
    function int held_total();
      int total = 0;
      for (int s = 0; s < STREAMS; s++) total += streams[s].sw_held_cells;
      return total;
    endfunction

    // Packets of a pending switch's new flow, from its first RAP on
    function void hold_for_switches(msf_send send);
      for (int s = 0; s < STREAMS; s++) begin
        msf_stream stream = streams[s];
        int cells = send.packet.cells();
        int total = held_total();
        if (!stream.enabled || !stream.sw_pending || stream.sw_flow != send.packet.flow) continue;
        if (!stream.sw_holding && !send.packet.is_rap()) continue;
        if (stream.sw_held_cells + cells > hold_limit || total + cells > HELD_TOTAL_LIMIT) begin
          if (verbose) $display("[%0t] model: stream %0d switch to flow %0d aborted at %0d held cells, %0d in all", $time, s,
                                send.packet.flow, stream.sw_held_cells + cells, total + cells);
          stream.sw_pending = 0;
          stream.sw_holding = 0;
          stream.sw_held_cells = 0;
          stream.sw_result = RESULT_ABORTED;
          continue;
        end
        stream.sw_holding = 1;
        stream.sw_held_cells += cells;
      end
    endfunction

    // Register writes, from the start of the access to PREADY
    function void write_register(logic [11:0] address, logic [31:0] value, longint start, longint finish);
      if (address == ADDR_RESYNC) resync = value[3:0];
      else if (address == ADDR_SWITCH_TIMEOUT) switch_timeout = value[15:0];
      else if (address == ADDR_HOLD_LIMIT) hold_limit = value[8:0];
      else if (address >= 12'h100 && address < 12'h200) begin
        stream_map_write(int'((address - 12'h100) >> 2), value[31], int'(value[6:0]), start, finish);
      end else if (address >= 12'h200 && address < 12'h300) begin
        switch_write(int'((address - 12'h200) >> 2), int'(value[6:0]), start, finish);
      end
    endfunction

    function void stream_map_write(int s, bit enable, int flow, longint start, longint finish);
      msf_stream stream = streams[s];

      // A write that no packet has shown yet binds the packets accepted
      // after it until this one, which the egress may still send if started
      if (stream.map_pending) begin
        stream.has_flow = stream.map_enable;
        if (stream.map_enable) begin
          stream.cur_flow = stream.map_flow;
          stream.next_index = accepted[stream.map_flow].size();
          foreach (accepted[stream.map_flow][i]) begin
            if (accepted[stream.map_flow][i].cycle + WRITE_SLACK >= stream.map_start) begin
              stream.next_index = i;
              break;
            end
          end
        end
      end
      if (stream.sw_pending) stream.sw_result = RESULT_CANCELLED;
      stream.enabled = enable;
      stream.flow = flow;
      stream.sw_pending = 0;
      stream.sw_holding = 0;
      stream.sw_held_cells = 0;
      stream.map_pending = 1;
      stream.map_enable = enable;
      stream.map_flow = flow;
      stream.map_start = start;
      stream.map_end = finish;
    endfunction

    function void switch_write(int s, int flow, longint start, longint finish);
      msf_stream stream = streams[s];
      if (!stream.enabled) return;
      if (flow == stream.flow) begin
        stream.sw_pending = 0;
        stream.sw_holding = 0;
        stream.sw_held_cells = 0;
        stream.sw_result = RESULT_CANCELLED;
        return;
      end
      if (stream.sw_pending && stream.sw_flow == flow) return;
      stream.sw_pending = 1;
      stream.sw_flow = flow;
      stream.sw_holding = 0;
      stream.sw_held_cells = 0;
      stream.sw_start = start;
      stream.sw_end = finish;
    endfunction

    // Position of a packet in a flow's accepted list, from an index on
    function int find_accepted(int flow, msf_packet packet, int from);
      for (int i = from; i < accepted[flow].size(); i++) begin
        if (accepted[flow][i].packet == packet) return i;
      end
      return -1;
    endfunction

    // Compare what an egress carried with the packet
    function bit compare_content(int port, int s, msf_packet packet, logic [127:0] beats[$], logic [15:0] keeps[$]);
      int length = packet.out_length();
      int count = packet.out_beats();
      if (beats.size() != count) begin
        error($sformatf("egress %0d stream %0d: %s has %0d beats, expected %0d", port, s, packet.describe(),
                        beats.size(), count));
        return 0;
      end
      for (int b = 0; b < count; b++) begin
        int bytes = length - b * BEAT_BYTES;
        logic [15:0] keep = (bytes >= BEAT_BYTES) ? 16'hFFFF : 16'((1 << bytes) - 1);
        if (keeps[b] != keep) begin
          error($sformatf("egress %0d stream %0d: %s beat %0d TKEEP %04h, expected %04h", port, s,
                          packet.describe(), b, keeps[b], keep));
          return 0;
        end
        for (int i = 0; i < BEAT_BYTES; i++) begin
          if (keep[i] && beats[b][8 * i +: 8] != packet.data[b * BEAT_BYTES + i]) begin
            error($sformatf("egress %0d stream %0d: %s byte %0d is %02h, expected %02h", port, s,
                            packet.describe(), b * BEAT_BYTES + i, beats[b][8 * i +: 8],
                            packet.data[b * BEAT_BYTES + i]));
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void deliver(msf_stream stream, msf_send send, longint cycle);
      send.delivered = 1;
      send.delivered_on[stream.index / STREAMS_PER_PORT] = 1;
      stream.sent++;
      sent_cycles[stream.index].push_back(cycle);
      share_release(stream.index, send);
    endfunction

    // A packet that a stream may skip: in doubt at admission or on a full port
    function bit skippable(msf_send send, int s);
      return send.optional || send.share_doubt[s / STREAMS_PER_PORT];
    endfunction

    // One packet left an egress port
    function void egress_packet(int port, int user, logic [127:0] beats[$], logic [15:0] keeps[$], longint cycle);
      int s = STREAMS_PER_PORT * port + user;
      msf_stream stream = streams[s];
      msf_packet packet;
      int unsigned tag;
      int index;
      bit rebound;
      if (beats.size() < 3) begin
        error($sformatf("egress %0d stream %0d: packet of %0d beats, shorter than any that is sent", port, s,
                        beats.size()));
        return;
      end
      tag = {beats[2][7:0], beats[2][15:8], beats[2][23:16], beats[2][31:24]};
      if (!by_tag.exists(tag)) begin
        error($sformatf("egress %0d stream %0d: unknown packet (timestamp %08h, seq %0d, %0d beats), not built by the bench or built from a tail",
                        port, s, tag, {beats[1][119:112], beats[1][127:120]}, beats.size()));
        return;
      end
      packet = by_tag[tag];
      if (!compare_content(port, s, packet, beats, keeps)) return;
      delivered_packets++;

      // A stream map write that keeps the flow starts the stream over, so a
      // packet accepted after the write belongs to the new binding
      rebound = 0;
      if (stream.map_pending && stream.map_enable && packet.flow == stream.map_flow) begin
        index = find_accepted(packet.flow, packet, 0);
        rebound = index >= 0 && accepted[packet.flow][index].cycle + WRITE_SLACK >= stream.map_start;
      end

      // Packet of the flow being played
      if (stream.has_flow && packet.flow == stream.cur_flow && !rebound) begin
        index = find_accepted(packet.flow, packet, stream.next_index);
        if (index < 0) begin
          error($sformatf("stream %0d: %s was sent but is not due (dropped, duplicate, already sent or out of order)",
                          s, packet.describe()));
          return;
        end
        if (accepted[packet.flow][index].outcome == CNT_ADMIT_DROP) begin
          error($sformatf("stream %0d: %s was sent after the buffer had settled as dropping it", s, packet.describe()));
          return;
        end
        if (index == stream.next_index + 1 && accepted[packet.flow][index].tie &&
            accepted[packet.flow][stream.next_index].tie &&
            accepted[packet.flow][index].cycle == accepted[packet.flow][stream.next_index].cycle) begin
          msf_send other = accepted[packet.flow][index];
          accepted[packet.flow][index] = accepted[packet.flow][stream.next_index];
          accepted[packet.flow][stream.next_index] = other;
          index = stream.next_index;
        end
        for (int i = stream.next_index; i < index; i++) begin
          if (!skippable(accepted[packet.flow][i], s)) begin
            error($sformatf("stream %0d: %s is missing before %s", s, accepted[packet.flow][i].packet.describe(),
                            packet.describe()));
            break;
          end
        end
        if (stream.map_pending && accepted[packet.flow][index].cycle > stream.map_end + WRITE_SLACK) begin
          error($sformatf("stream %0d: %s of the old binding sent after the stream map write", s,
                          packet.describe()));
        end
        stream.next_index = index + 1;
        deliver(stream, accepted[packet.flow][index], cycle);
        return;
      end

      // First packet after a stream map write
      if (stream.map_pending && stream.map_enable && packet.flow == stream.map_flow) begin
        index = find_accepted(packet.flow, packet, 0);
        if (index < 0) begin
          error($sformatf("stream %0d: %s was never accepted", s, packet.describe()));
          return;
        end
        if (accepted[packet.flow][index].cycle + WRITE_SLACK < stream.map_start) begin
          error($sformatf("stream %0d: %s was accepted before the stream map write", s, packet.describe()));
        end
        for (int i = 0; i < index; i++) begin
          if (accepted[packet.flow][i].cycle > stream.map_end + WRITE_SLACK && !skippable(accepted[packet.flow][i], s)) begin
            error($sformatf("stream %0d: %s is missing after the stream map write", s,
                            accepted[packet.flow][i].packet.describe()));
            break;
          end
        end
        stream.map_pending = 0;
        stream.has_flow = 1;
        stream.cur_flow = packet.flow;
        stream.next_index = index + 1;
        deliver(stream, accepted[packet.flow][index], cycle);
        return;
      end

      // First packet of the new flow at a switch
      if (stream.sw_pending && packet.flow == stream.sw_flow && stream.has_flow) begin
        int old_flow = stream.cur_flow;
        index = find_accepted(packet.flow, packet, 0);
        if (index < 0) begin
          error($sformatf("stream %0d: %s was never accepted", s, packet.describe()));
          return;
        end
        if (!packet.is_rap()) error($sformatf("stream %0d: switched to flow %0d on %s, which is no RAP", s,
                                              packet.flow, packet.describe()));
        if (accepted[packet.flow][index].cycle + WRITE_SLACK < stream.sw_start) begin
          error($sformatf("stream %0d: switched on %s, accepted before the request", s, packet.describe()));
        end
        for (int i = 0; i < index; i++) begin
          if (accepted[packet.flow][i].packet.is_rap() && accepted[packet.flow][i].cycle > stream.sw_end + WRITE_SLACK) begin
            error($sformatf("stream %0d: switch skipped %s, the first RAP after the request", s,
                            accepted[packet.flow][i].packet.describe()));
            break;
          end
        end
        if (stream.next_index >= accepted[old_flow].size()) begin
          error($sformatf("stream %0d: switched from flow %0d with no packet of it waiting", s, old_flow));
        end else if (!accepted[old_flow][stream.next_index].packet.is_rap()) begin
          error($sformatf("stream %0d: switched before %s, which is no RAP", s,
                          accepted[old_flow][stream.next_index].packet.describe()));
        end else begin
          count_held_at_switch(s, packet.flow, index, accepted[old_flow][stream.next_index].cycle);
        end
        stream.sw_pending = 0;
        stream.sw_holding = 0;
        stream.sw_held_cells = 0;
        stream.sw_result = RESULT_SWITCHED;
        stream.flow = packet.flow;
        stream.cur_flow = packet.flow;
        stream.next_index = index + 1;
        deliver(stream, accepted[packet.flow][index], cycle);
        if (verbose) $display("[%0t] model: stream %0d switched from flow %0d to %0d", $time, s, old_flow, packet.flow);
        return;
      end

      error($sformatf("egress %0d stream %0d: %s does not belong on this stream (bound to flow %0d%s)", port, s,
                      packet.describe(), stream.flow, stream.enabled ? "" : ", disabled"));
    endfunction

    // Held packets that a switch plays, those of the new flow from its RAP
    // up to the old flow's RAP, which decides the switch. The old RAP waits
    // in the stream's queue, so it and the held packets share the port's 48
    // cells, and a switch can play at most 47 packets.
    function void count_held_at_switch(int s, int flow, int first, longint decided);
      int held = 0;
      for (int i = first; i < accepted[flow].size(); i++) begin
        if (accepted[flow][i].cycle <= decided) held++;
      end
      if (held > most_held_at_switch) most_held_at_switch = held;
      if (held > HELD_AT_SWITCH_LIMIT) begin
        error($sformatf("stream %0d: switched onto %0d held packets, more than the %0d that its port's share allows", s,
                        held, HELD_AT_SWITCH_LIMIT));
      end
    endfunction

    // Packets that every stream still owes, once the block is idle
    function int owed(bit report);
      int total = 0;
      for (int s = 0; s < STREAMS; s++) begin
        msf_stream stream = streams[s];
        if (stream.map_pending) begin
          if (!stream.map_enable) continue;
          foreach (accepted[stream.map_flow][i]) begin
            msf_send send = accepted[stream.map_flow][i];
            if (send.cycle > stream.map_end + WRITE_SLACK && !skippable(send, s)) begin
              total++;
              if (report) error($sformatf("stream %0d: %s not sent", s, send.packet.describe()));
            end
          end
          continue;
        end
        if (!stream.has_flow) continue;
        for (int i = stream.next_index; i < accepted[stream.cur_flow].size(); i++) begin
          if (!skippable(accepted[stream.cur_flow][i], s)) begin
            total++;
            if (report && total <= 8) error($sformatf("stream %0d: %s not sent", s,
                                                      accepted[stream.cur_flow][i].packet.describe()));
          end
        end
      end
      return total;
    endfunction

    // Settle the packets whose admission was in doubt
    function void settle_admission();
      foreach (sends[i]) begin
        msf_send send = sends[i];
        if (!send.optional || send.outcome != CNT_ACCEPTED) continue;
        if (send.delivered) begin
          send.optional = 0;
          continue;
        end

        // Keep the dropped packet optional in its flow's list, so that no stream owes it.
        // A packet that every full egress port left out was admitted and counted as
        // EGRESS_FULL instead, which the port counters cannot tell apart from here.
        if (send.readers != 0 && (send.share_doubt & send.readers) == send.readers) begin
          port_doubt[send.port][CNT_ADMIT_DROP]++;
          port_doubt[send.port][CNT_EGRESS_FULL]++;
        end
        send.outcome = CNT_ADMIT_DROP;
        port_count[send.port][CNT_ACCEPTED]--;
        port_count[send.port][CNT_ADMIT_DROP]++;
        if (send.packet.is_oversize()) port_count[send.port][CNT_OVERSIZE]--;
        flow_accepted[send.packet.flow]--;
        if (verbose) $display("[%0t] model: port %0d %s taken as dropped at admission", $time, send.port,
                              send.packet.describe());
      end
    endfunction

    // A packet delivered on some of its streams only
    function void check_delivery();
      for (int s = 0; s < STREAMS; s++) begin
        msf_stream stream = streams[s];
        if (!stream.has_flow || stream.map_pending) continue;
        foreach (accepted[stream.cur_flow][i]) begin
          msf_send send = accepted[stream.cur_flow][i];
          if (send.optional && send.delivered && i >= stream.next_index && !send.share_doubt[s / STREAMS_PER_PORT]) begin
            error($sformatf("stream %0d: %s sent on another stream but not here", s, send.packet.describe()));
          end
        end
      end
    endfunction

    // Count of events of a counter in cycles before a bound
    function int count_before(int port, int counter, longint cycle);
      int total = 0;
      foreach (event_cycles[i]) if (event_keys[i] == PORT_COUNTERS * port + counter && event_cycles[i] < cycle) total++;
      return total;
    endfunction

    // Status word of a stream as SWITCH reads it, and the mask to compare
    function logic [31:0] switch_status(int s, output logic [31:0] mask);
      msf_stream stream = streams[s];
      logic [31:0] word = '0;
      mask = 32'h8000_0F00;
      word[31] = stream.enabled;
      word[8] = stream.sw_pending;
      word[9] = stream.sw_holding;
      word[11:10] = 2'(stream.sw_result);
      if (stream.sw_pending) begin
        word[6:0] = 7'(stream.sw_flow);
        mask[6:0] = '1;
      end
      if (stream.enabled) begin
        word[22:16] = 7'(stream.flow);
        mask[22:16] = '1;
      end
      return word;
    endfunction
  endclass

endpackage
