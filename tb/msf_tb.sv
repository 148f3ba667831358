// Hackberry-MSF top-level testbench

module msf_tb;

  import msf_ref_pkg::*;
  import msf_tb_pkg::*;

  // Clocks and cycle count
  real period_ns;
  logic clk = 0;
  logic pclk = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts off the core clock's edges, as it is asynchronous to it
  initial begin
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Resets and test inputs
  logic rst_n = 0;
  logic presetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Ports
  logic [127:0] s_tdata [4];
  logic [15:0]  s_tkeep [4];
  logic         s_tlast [4];
  logic [6:0]   s_tuser [4];
  logic         s_tvalid [4];
  logic         s_tready [4];
  logic [127:0] m_tdata [4];
  logic [15:0]  m_tkeep [4];
  logic         m_tlast [4];
  logic [3:0]   m_tuser [4];
  logic         m_tvalid [4];
  logic         m_tready [4];
  logic         psel = 0;
  logic         penable = 0;
  logic         pwrite = 0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  msf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tkeep  (s_tkeep[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s0_axis_tuser  (s_tuser[0]),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tkeep  (s_tkeep[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s1_axis_tuser  (s_tuser[1]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tkeep  (s_tkeep[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s2_axis_tuser  (s_tuser[2]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tkeep  (s_tkeep[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .s3_axis_tuser  (s_tuser[3]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .m0_axis_tdata  (m_tdata[0]),
    .m0_axis_tkeep  (m_tkeep[0]),
    .m0_axis_tlast  (m_tlast[0]),
    .m0_axis_tuser  (m_tuser[0]),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tready (m_tready[0]),
    .m1_axis_tdata  (m_tdata[1]),
    .m1_axis_tkeep  (m_tkeep[1]),
    .m1_axis_tlast  (m_tlast[1]),
    .m1_axis_tuser  (m_tuser[1]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tready (m_tready[1]),
    .m2_axis_tdata  (m_tdata[2]),
    .m2_axis_tkeep  (m_tkeep[2]),
    .m2_axis_tlast  (m_tlast[2]),
    .m2_axis_tuser  (m_tuser[2]),
    .m2_axis_tvalid (m_tvalid[2]),
    .m2_axis_tready (m_tready[2]),
    .m3_axis_tdata  (m_tdata[3]),
    .m3_axis_tkeep  (m_tkeep[3]),
    .m3_axis_tlast  (m_tlast[3]),
    .m3_axis_tuser  (m_tuser[3]),
    .m3_axis_tvalid (m_tvalid[3]),
    .m3_axis_tready (m_tready[3]),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr)
  );

  // Drivers and sinks
  for (genvar port = 0; port < 4; port++) begin : g_port
    msf_tb_source #(
      .PORT (port)
    ) u_source (
      .clk    (clk),
      .rst_n  (rst_n),
      .cycle  (cycle),
      .tdata  (s_tdata[port]),
      .tkeep  (s_tkeep[port]),
      .tlast  (s_tlast[port]),
      .tuser  (s_tuser[port]),
      .tvalid (s_tvalid[port]),
      .tready (s_tready[port])
    );

    msf_tb_sink #(
      .PORT (port)
    ) u_sink (
      .clk     (clk),
      .rst_n   (rst_n),
      .presetn (presetn),
      .cycle   (cycle),
      .tdata  (m_tdata[port]),
      .tkeep  (m_tkeep[port]),
      .tlast  (m_tlast[port]),
      .tuser  (m_tuser[port]),
      .tvalid (m_tvalid[port]),
      .tready (m_tready[port])
    );
  end

  msf_ref_model model;
  msf_rng rng;
  string test_name;
  int seed;
  int num_flows;
  longint release_cycle;
  int bench_errors = 0;
  string bench_first_error = "";
  real watchdog_ns = 60000.0;
  bit side_access_done;
  bit bench_ready = 0;

  // Reports
  function automatic void fail(string message);
    if (model != null) begin
      model.error(message);
      return;
    end
    if (bench_errors == 0) bench_first_error = message;
    bench_errors++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // Access to the drivers and sinks by port number
  function automatic void push_item(int port, msf_tb_item item);
    case (port)
      0: g_port[0].u_source.push(item);
      1: g_port[1].u_source.push(item);
      2: g_port[2].u_source.push(item);
      default: g_port[3].u_source.push(item);
    endcase
  endfunction

  function automatic void clear_source(int port);
    case (port)
      0: g_port[0].u_source.queue.delete();
      1: g_port[1].u_source.queue.delete();
      2: g_port[2].u_source.queue.delete();
      default: g_port[3].u_source.queue.delete();
    endcase
  endfunction

  function automatic bit source_busy(int port);
    case (port)
      0: return g_port[0].u_source.busy();
      1: return g_port[1].u_source.busy();
      2: return g_port[2].u_source.busy();
      default: return g_port[3].u_source.busy();
    endcase
  endfunction

  function automatic longint first_handshake_after_reset(int port);
    case (port)
      0: return g_port[0].u_source.first_handshake_after_reset;
      1: return g_port[1].u_source.first_handshake_after_reset;
      2: return g_port[2].u_source.first_handshake_after_reset;
      default: return g_port[3].u_source.first_handshake_after_reset;
    endcase
  endfunction

  function automatic void set_ready(int port, int percent, bit hold);
    case (port)
      0: begin g_port[0].u_sink.ready_percent = percent; g_port[0].u_sink.hold = hold; end
      1: begin g_port[1].u_sink.ready_percent = percent; g_port[1].u_sink.hold = hold; end
      2: begin g_port[2].u_sink.ready_percent = percent; g_port[2].u_sink.hold = hold; end
      default: begin g_port[3].u_sink.ready_percent = percent; g_port[3].u_sink.hold = hold; end
    endcase
  endfunction

  function automatic int closing_beats(int port);
    case (port)
      0: return g_port[0].u_sink.closing_beats;
      1: return g_port[1].u_sink.closing_beats;
      2: return g_port[2].u_sink.closing_beats;
      default: return g_port[3].u_sink.closing_beats;
    endcase
  endfunction

  function automatic bit sink_open(int port);
    case (port)
      0: return g_port[0].u_sink.open();
      1: return g_port[1].u_sink.open();
      2: return g_port[2].u_sink.open();
      default: return g_port[3].u_sink.open();
    endcase
  endfunction

  function automatic longint sink_packets(int port);
    case (port)
      0: return g_port[0].u_sink.packets_out;
      1: return g_port[1].u_sink.packets_out;
      2: return g_port[2].u_sink.packets_out;
      default: return g_port[3].u_sink.packets_out;
    endcase
  endfunction

  // Beats of the open packet that an egress sink has taken
  function automatic int sink_beats_taken(int port);
    case (port)
      0: return g_port[0].u_sink.partial == null ? 0 : g_port[0].u_sink.partial.beats.size();
      1: return g_port[1].u_sink.partial == null ? 0 : g_port[1].u_sink.partial.beats.size();
      2: return g_port[2].u_sink.partial == null ? 0 : g_port[2].u_sink.partial.beats.size();
      default: return g_port[3].u_sink.partial == null ? 0 : g_port[3].u_sink.partial.beats.size();
    endcase
  endfunction

  function automatic void seed_ports(int value);
    g_port[0].u_source.seed(value);
    g_port[1].u_source.seed(value);
    g_port[2].u_source.seed(value);
    g_port[3].u_source.seed(value);
    g_port[0].u_sink.seed(value);
    g_port[1].u_sink.seed(value);
    g_port[2].u_sink.seed(value);
    g_port[3].u_sink.seed(value);
  endfunction

  // Port activity, counted at the pins
  longint in_beats [4];
  longint in_bytes [4];
  longint out_beats [4];
  longint out_bytes [4];
  longint stalls [4];
  longint inner_stalls [4];
  longint stall_at [4][$];
  longint inner_stall_at [4][$];
  int inner_stall_beat [4][$];
  int in_beat_index [4];
  longint idle_at [4][$];
  bit window_active = 0;
  bit in_open [4];
  bit out_open [4];
  longint last_out_cycle = 0;
  longint ingress_first [int unsigned];
  longint egress_first [longint];
  longint egress_last [longint];

  // Egress beat counts at every cycle, while a test records them
  bit history_active = 0;
  longint history_cycles [$];
  longint out_history [4][$];

  function automatic void history_start();
    history_cycles.delete();
    for (int p = 0; p < 4; p++) out_history[p].delete();
    history_active = 1;
  endfunction

  // Beats that an egress port carried after one cycle, up to another
  function automatic longint beats_between(int port, longint from, longint to);
    longint first;
    if (history_cycles.size() == 0) return -1;
    first = history_cycles[0];
    if (from < first || to >= first + out_history[port].size()) return -1;
    return out_history[port][to - first] - out_history[port][from - first];
  endfunction

  // First beat of a packet at one egress port
  function automatic bit egress_seen(int port, msf_packet packet);
    return egress_first.exists((longint'(port) << 32) | packet.tag);
  endfunction

  function automatic longint egress_cycle(int port, msf_packet packet);
    return egress_first[(longint'(port) << 32) | packet.tag];
  endfunction

  initial begin
    for (int p = 0; p < 4; p++) begin
      in_beats[p] = 0;
      in_bytes[p] = 0;
      out_beats[p] = 0;
      out_bytes[p] = 0;
      stalls[p] = 0;
      inner_stalls[p] = 0;
      in_beat_index[p] = 0;
      in_open[p] = 0;
      out_open[p] = 0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (s_tvalid[p] && s_tready[p]) begin
        in_beats[p]++;
        in_bytes[p] += $countones(s_tkeep[p]);
        in_open[p] = !s_tlast[p];
        in_beat_index[p] = s_tlast[p] ? 0 : in_beat_index[p] + 1;
      end
      if (s_tvalid[p] && !s_tready[p] && rst_n) begin
        stalls[p]++;
        if (in_open[p]) begin
          inner_stalls[p]++;
          if (inner_stall_at[p].size() < 64) begin
            inner_stall_at[p].push_back(cycle);
            inner_stall_beat[p].push_back(in_beat_index[p]);
          end
        end
        if (stall_at[p].size() < 64) stall_at[p].push_back(cycle);
      end
      if (m_tvalid[p] && m_tready[p]) begin
        out_beats[p]++;
        out_bytes[p] += $countones(m_tkeep[p]);
        out_open[p] = !m_tlast[p];
        last_out_cycle = cycle;
      end
      if (window_active && m_tready[p] && !m_tvalid[p] && rst_n && idle_at[p].size() < 64) idle_at[p].push_back(cycle);
      if (!rst_n) out_open[p] = 0;
      if (history_active) out_history[p].push_back(out_beats[p]);
    end
    if (history_active) history_cycles.push_back(cycle);
  end

  // Handshakes are closed while a reset pin is low
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (s_tready[p]) fail($sformatf("s%0d_axis_tready high while rst_n is low", p));
        if (m_tvalid[p]) fail($sformatf("m%0d_axis_tvalid high while rst_n is low", p));
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn && pready) fail("pready high while presetn is low");
  end

  // The pins close the handshakes at once, not at the next edge
  always @(negedge rst_n) begin
    #0.001;
    for (int p = 0; p < 4; p++) begin
      if (s_tready[p] || m_tvalid[p]) fail($sformatf("port %0d handshake still open just after rst_n fell", p));
    end
  end

  always @(negedge presetn) begin
    #0.001;
    if (pready) fail("pready still high just after presetn fell");
  end

  // The slave is held in reset for two pclk edges after presetn rises
  always @(posedge presetn) begin
    repeat (2) begin
      @(posedge pclk);
      if (presetn && pready) fail("pready high within two pclk edges of presetn rising");
    end
  end

  // The core is held in reset for two clk edges after rst_n rises
  always @(posedge rst_n) begin
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        if (rst_n && s_tready[p]) fail($sformatf("s%0d_axis_tready high at clk edge %0d after rst_n rose", p, edge_index));
        if (rst_n && m_tvalid[p]) fail($sformatf("m%0d_axis_tvalid high at clk edge %0d after rst_n rose", p, edge_index));
      end
    end
  end

  // Times of the last core reset pulse, and of the second clk edge after it
  // ended, from which the core is out of reset
  realtime rst_fall_ns = 0;
  realtime rst_rise_ns = 0;
  realtime core_release_ns = 0;

  always @(negedge rst_n) rst_fall_ns = $realtime;

  always @(posedge rst_n) begin
    rst_rise_ns = $realtime;
    repeat (2) @(posedge clk);
    core_release_ns = $realtime;
  end

  // Hand what the ports saw to the model
  function automatic void collect();
    msf_send batch[$];
    msf_tb_received received[$];
    while (g_port[0].u_source.started.size() != 0) batch.push_back(g_port[0].u_source.started.pop_front());
    while (g_port[1].u_source.started.size() != 0) batch.push_back(g_port[1].u_source.started.pop_front());
    while (g_port[2].u_source.started.size() != 0) batch.push_back(g_port[2].u_source.started.pop_front());
    while (g_port[3].u_source.started.size() != 0) batch.push_back(g_port[3].u_source.started.pop_front());
    while (batch.size() != 0) begin
      msf_send same_cycle[$];
      longint first = batch[0].cycle;
      foreach (batch[i]) if (batch[i].cycle < first) first = batch[i].cycle;
      for (int p = 0; p < 4; p++) begin
        int found = -1;
        foreach (batch[i]) if (found < 0 && batch[i].cycle == first && batch[i].port == p) found = i;
        if (found >= 0) begin
          same_cycle.push_back(batch[found]);
          batch.delete(found);
        end
      end
      foreach (same_cycle[i]) begin
        if (!ingress_first.exists(same_cycle[i].packet.tag)) ingress_first[same_cycle[i].packet.tag] = same_cycle[i].cycle;
      end
      model.ingress_batch(same_cycle);
    end
    while (g_port[0].u_sink.done.size() != 0) received.push_back(g_port[0].u_sink.done.pop_front());
    while (g_port[1].u_sink.done.size() != 0) received.push_back(g_port[1].u_sink.done.pop_front());
    while (g_port[2].u_sink.done.size() != 0) received.push_back(g_port[2].u_sink.done.pop_front());
    while (g_port[3].u_sink.done.size() != 0) received.push_back(g_port[3].u_sink.done.pop_front());
    foreach (received[i]) begin
      msf_tb_received packet = received[i];
      if (packet.beats.size() >= 3) begin
        int unsigned tag = {packet.beats[2][7:0], packet.beats[2][15:8], packet.beats[2][23:16], packet.beats[2][31:24]};
        longint key = (longint'(packet.port) << 32) | tag;
        if (!egress_first.exists(key)) egress_first[key] = packet.first_cycle;
        if (!egress_last.exists(key)) egress_last[key] = packet.last_cycle;
      end
      model.egress_packet(packet.port, packet.user, packet.beats, packet.keeps, packet.last_cycle);
    end
  endfunction

  always @(negedge clk) begin
    if (model != null) collect();
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // APB master on pclk
  // The master serves queued accesses one at a time, so that each caller
  // holds only a short wait and the generated code stays small.
  msf_tb_apb_request apb_requests[$];

  initial begin
    msf_tb_apb_request request;
    int waited;
    forever begin
      @(posedge pclk);
      if (apb_requests.size() != 0) begin
        request = apb_requests.pop_front();
        request.start = cycle;
        psel <= 1;
        penable <= 0;
        pwrite <= request.write;
        paddr <= request.address;
        pwdata <= request.data;
        @(posedge pclk);
        penable <= 1;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            request.aborted = 1;
            break;
          end
          // Check the completion here, because the simulator shows this
          // process's own updates of psel to other processes at the same edge
          if (pready) begin
            if (!rst_n) fail($sformatf("APB access to %03h completed while rst_n is low", request.address));
            request.finish_ns = $realtime;
            request.read_data = prdata;
            request.error = pslverr;
            break;
          end
          waited++;
          if (waited > 600) begin
            fail($sformatf("APB %s of %03h never completed", request.write ? "write" : "read", request.address));
            request.aborted = 1;
            break;
          end
        end
        psel <= 0;
        penable <= 0;
        request.finish = cycle;
        request.done = 1;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            output longint start, output longint finish);
    msf_tb_apb_request request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    apb_requests.push_back(request);
    while (!request.done) @(posedge pclk);
    read_data = request.read_data;
    error = request.error;
    aborted = request.aborted;
    start = request.start;
    finish = request.finish;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    longint start;
    longint finish;
    apb_access(1, address, data, unused, error, aborted, start, finish);
    if (aborted) return;
    if (error != expect_error) fail($sformatf("APB write of %08h to %03h: PSLVERR %0d, expected %0d", data, address, error, expect_error));
    if (!error) model.write_register(address, data, start, finish);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    longint start;
    longint finish;
    apb_access(0, address, 0, data, error, aborted, start, finish);
    if (aborted) return;
    if (error != expect_error) fail($sformatf("APB read of %03h: PSLVERR %0d, expected %0d", address, error, expect_error));
    if (error && data != 0) fail($sformatf("APB read of %03h ended with PSLVERR but returned %08h, not 0", address, data));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask)) fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic map_stream(int stream, int flow);
    apb_write(stream_map_addr(stream), 32'h8000_0000 | flow);
  endtask

  task automatic check_free_cells();
    apb_expect(ADDR_FREE_CELLS, CELLS, 32'hFFFF_FFFF, "FREE_CELLS at idle");
  endtask

  task automatic check_port_counters(int port, int counters[$]);
    foreach (counters[i]) begin
      int counter = counters[i];
      logic [31:0] value;
      int expected = model.port_count[port][counter];
      int doubt = model.port_doubt[port][counter];
      apb_read(port_count_addr(port, counter), value);
      if (int'(value) > expected + doubt || int'(value) < expected - doubt) begin
        fail($sformatf("PORT_COUNT[%0d] %s reads %0d, expected %0d%s", port, counter_name(counter), value, expected,
                       doubt == 0 ? "" : $sformatf(" within %0d", doubt)));
      end
    end
  endtask

  task automatic check_all_port_counters(int counters[$]);
    for (int p = 0; p < 4; p++) check_port_counters(p, counters);
  endtask

  task automatic check_flow_counters(int flow);
    logic [31:0] value;
    int doubt = model.flow_doubt[flow];
    apb_read(flow_accepted_addr(flow), value);
    if (int'(value) > model.flow_accepted[flow] || int'(value) < model.flow_accepted[flow] - doubt) begin
      fail($sformatf("FLOW_ACCEPTED[%0d] reads %0d, expected %0d%s", flow, value, model.flow_accepted[flow],
                     doubt == 0 ? "" : $sformatf(" less up to %0d left out by full egress ports", doubt)));
    end
    apb_expect(flow_duplicate_addr(flow), model.flow_duplicate[flow], 32'hFFFF_FFFF, $sformatf("FLOW_DUPLICATE[%0d]", flow));
  endtask

  task automatic check_sent(int stream);
    apb_expect(sent_addr(stream), model.streams[stream].sent, 32'hFFFF_FFFF, $sformatf("SENT[%0d]", stream));
  endtask

  task automatic check_switch(int stream, string what);
    logic [31:0] mask;
    logic [31:0] expected = model.switch_status(stream, mask);
    apb_expect(switch_addr(stream), expected, mask, $sformatf("SWITCH[%0d] %s", stream, what));
  endtask

  // Packets
  int unsigned next_tag = 1;
  int next_seq [128];

  function automatic msf_packet new_packet(int flow, int length, bit rap = 0);
    msf_packet packet = msf_packet::build(flow, next_seq[flow], length, rap, next_tag);
    next_seq[flow] = (next_seq[flow] + 1) & 16'hFFFF;
    next_tag++;
    model.remember(packet);
    return packet;
  endfunction

  // A packet whose beats from the fourth on each parse as a valid header,
  // so that a tail taken for a new packet shows up as a RAP of its flow.
  function automatic msf_packet new_tail_packet(int flow, int length);
    msf_packet packet = new_packet(flow, length, 0);
    int fake_seq = (packet.sequence_number() + 1000) & 16'hFFFF;
    for (int beat = 3; beat < packet.beats(); beat++) begin
      int base = BEAT_BYTES * beat;
      packet.set(base + 0, 8'h45);
      packet.set16(base + 2, 512);
      packet.set(base + 8, 8'h47);
      packet.set(base + 9, 8'd17);
      packet.set(base + 11, 8'h30);
      packet.set(base + 12, 8'h80);
      packet.set(base + 13, 8'h40);
      packet.set16(base + 14, fake_seq);
    end
    packet.note = "with header-like tail";
    return packet;
  endfunction

  function automatic void send(int port, msf_packet packet, longint not_before = 0, int gap = 0);
    msf_tb_item item = new(packet, not_before, gap);
    push_item(port, item);
  endfunction

  // Wait until every driver is done, the egress ports are quiet and no stream owes a packet
  task automatic wait_idle(int quiet = 80, int limit = 20000);
    longint start = cycle;
    forever begin
      bit busy = 0;
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        if (source_busy(p) || in_open[p] || out_open[p]) busy = 1;
      end
      if (!busy && cycle - last_out_cycle > quiet && cycle - start > quiet) begin
        collect();
        if (model.owed(0) == 0 || cycle - last_out_cycle > 4 * quiet) break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("block not idle after %0d cycles", limit));
        break;
      end
    end
    collect();
    void'(model.owed(1));
    model.share_idle();
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // Wait until the drivers are done and the block has settled, without
  // asking that every stream has sent its packets
  task automatic settle();
    for (int p = 0; p < 4; p++) while (source_busy(p) || in_open[p]) @(posedge clk);
    wait_until(cycle + 200);
    collect();
  endtask

  // Rates over a window of cycles, in Gb/s
  longint window_in_beats [4];
  longint window_out_beats [4];
  longint window_in_bytes [4];
  longint window_out_bytes [4];
  longint window_start;

  function automatic void window_open();
    window_start = cycle;
    window_active = 1;
    for (int p = 0; p < 4; p++) idle_at[p].delete();
    for (int p = 0; p < 4; p++) begin
      window_in_beats[p] = in_beats[p];
      window_out_beats[p] = out_beats[p];
      window_in_bytes[p] = in_bytes[p];
      window_out_bytes[p] = out_bytes[p];
    end
  endfunction

  function automatic void window_close();
    window_active = 0;
    for (int p = 0; p < 4; p++) begin
      window_in_beats[p] = in_beats[p] - window_in_beats[p];
      window_out_beats[p] = out_beats[p] - window_out_beats[p];
      window_in_bytes[p] = in_bytes[p] - window_in_bytes[p];
      window_out_bytes[p] = out_bytes[p] - window_out_bytes[p];
    end
    window_start = cycle - window_start;
  endfunction

  function automatic real gbps(longint bits);
    return real'(bits) / (real'(window_start) * period_ns);
  endfunction

  // Cycles in which an ingress held TREADY low under TVALID, from a cycle on
  function automatic string stall_list(int port, longint from);
    string text = "";
    int count = 0;
    foreach (stall_at[port][i]) begin
      if (stall_at[port][i] < from || count >= 6) continue;
      text = {text, $sformatf(" %0d", stall_at[port][i])};
      count++;
    end
    return text;
  endfunction

  // Cycles of the window in which a ready egress port had nothing to send
  function automatic string idle_list(int port);
    string text = "";
    foreach (idle_at[port][i]) if (i < 8) text = {text, $sformatf(" %0d", idle_at[port][i])};
    return text;
  endfunction

  function automatic int rounded(real value);
    return $rtoi(value + 0.5);
  endfunction

  // Reset pulses
  task automatic core_reset(int cycles, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 0;
    collect();
    model.core_reset();
    for (int p = 0; p < 4; p++) clear_source(p);
    repeat (cycles) @(posedge clk);
    #(offset_ns);
    rst_n = 1;
    @(posedge clk);
    release_cycle = cycle;
  endtask

  // Random permutation of the egress ports
  function automatic void permutation(output int order [4]);
    for (int p = 0; p < 4; p++) order[p] = p;
    for (int p = 3; p > 0; p--) begin
      int other = rng.range(0, p);
      int keep = order[p];
      order[p] = order[other];
      order[other] = keep;
    end
  endfunction

  // Distinct stream indices within one egress port
  function automatic void pick_users(int count, output int users [$]);
    users.delete();
    while (users.size() < count) begin
      int user = rng.range(0, 15);
      bit taken = 0;
      foreach (users[i]) if (users[i] == user) taken = 1;
      if (!taken) users.push_back(user);
    end
  endfunction

  // Back-to-back packets of random lengths, spread over the port's flows
  function automatic longint fill_port(int port, int flows [$], int beats_wanted, longint start, int low, int high);
    int beats = 0;
    while (beats < beats_wanted) begin
      int flow = flows[rng.range(0, flows.size() - 1)];
      msf_packet packet = new_packet(flow, rng.range(low, high), rng.chance(12));
      send(port, packet, start);
      beats += packet.beats();
    end
    return beats;
  endfunction

  // Sustained workload
  task automatic test_workload();
    int order [4];
    int users [$];
    int flows [4][$];
    longint start;
    real in_rate = 0;
    real out_rate = 0;
    real in_byte_rate = 0;
    real out_byte_rate = 0;
    int figure;
    int warm_up = 1000;
    int window = 4000;

    permutation(order);
    for (int p = 0; p < 4; p++) begin
      pick_users(3, users);
      for (int k = 0; k < 3; k++) begin
        int flow = 4 * k + p;
        flows[p].push_back(flow);
        map_stream(STREAMS_PER_PORT * order[p] + users[k], flow);
        note($sformatf("flow %0d from ingress %0d to stream %0d on egress %0d", flow, p,
                       STREAMS_PER_PORT * order[p] + users[k], order[p]));
      end
    end

    start = cycle + 16;
    for (int p = 0; p < 4; p++) void'(fill_port(p, flows[p], warm_up + window + 400, start, 256, 1500));
    note($sformatf("traffic from cycle %0d, window of %0d cycles after %0d cycles", start, window, warm_up));

    wait_until(start + warm_up);
    window_open();
    $display("FIGURE window_start_ns %0d", rounded($realtime));
    wait_until(start + warm_up + window);
    window_close();
    $display("FIGURE window_end_ns %0d", rounded($realtime));

    for (int p = 0; p < 4; p++) begin
      note($sformatf("port %0d: ingress %0.1f Gb/s, egress %0.1f Gb/s", p, gbps(128 * window_in_beats[p]),
                     gbps(128 * window_out_beats[p])));
      if (idle_at[p].size() != 0) note($sformatf("egress %0d idle in cycles%s", p, idle_list(p)));
      in_rate += gbps(128 * window_in_beats[p]);
      out_rate += gbps(128 * window_out_beats[p]);
      in_byte_rate += gbps(8 * window_in_bytes[p]);
      out_byte_rate += gbps(8 * window_out_bytes[p]);
    end
    figure = rounded(in_rate < out_rate ? in_rate : out_rate);
    note($sformatf("ingress %0.1f Gb/s, egress %0.1f Gb/s in beats", in_rate, out_rate));
    $display("FIGURE throughput_gbps %0d", figure);
    $display("byte rate: ingress %0.1f Gb/s, egress %0.1f Gb/s", in_byte_rate, out_byte_rate);
    if (figure < 512) fail($sformatf("throughput %0d Gb/s misses the specification's 512", figure));

    wait_idle();

    // Keep every port quiet with the clocks running, for idle power
    $display("FIGURE idle_window_start_ns %0d", rounded($realtime));
    wait_until(cycle + 2000);
    $display("FIGURE idle_window_end_ns %0d", rounded($realtime));
    note("idle window of 2000 cycles done");

    check_free_cells();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED});
  endtask

  // Latency, contended, at every slot phase
  task automatic test_latency();
    int worst = 0;
    for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 3, 20 + p);

    for (int round = 0; round < 4; round++) begin
      // Move the merge's round-robin pointer, so that another port is served last
      if (round > 0) begin
        send(round - 1, new_packet(19 + round, 256, 0), cycle + 4);
        wait_until(cycle + 80);
      end
      for (int phase = 0; phase < 8; phase++) begin
        msf_packet packets [4];
        longint start = cycle + 8;
        int latency [4];
        longint begin_cycle;
        while ((start - release_cycle) % 8 != phase) start++;
        for (int p = 0; p < 4; p++) begin
          packets[p] = new_packet(20 + p, 256, 0);
          send(p, packets[p], start);
        end
        begin_cycle = cycle;
        forever begin
          bit all = 1;
          @(posedge clk);
          collect();
          for (int p = 0; p < 4; p++) if (!egress_seen(p, packets[p])) all = 0;
          if (all) break;
          if (cycle - begin_cycle > 400) begin
            fail($sformatf("latency: packets of phase %0d not delivered", phase));
            break;
          end
        end
        for (int p = 0; p < 4; p++) begin
          if (!egress_seen(p, packets[p]) || !ingress_first.exists(packets[p].tag)) continue;
          if (ingress_first[packets[p].tag] != ingress_first[packets[0].tag]) begin
            fail($sformatf("latency: ingress %0d took beat 0 in cycle %0d, ingress 0 in %0d", p,
                           ingress_first[packets[p].tag], ingress_first[packets[0].tag]));
          end
          latency[p] = int'(egress_cycle(p, packets[p]) - ingress_first[packets[p].tag]);
          if (latency[p] > worst) worst = latency[p];
        end
        note($sformatf("round %0d phase %0d: %0d %0d %0d %0d cycles", round, phase, latency[0], latency[1],
                       latency[2], latency[3]));
        wait_until(cycle + 24);
      end
    end
    wait_idle();
    note($sformatf("all ports starting together: largest latency %0d cycles", worst));

    latency_busy(worst);
    latency_start_bank(worst);

    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 30) fail($sformatf("latency %0d cycles misses the specification's 30", worst));
    wait_idle();
    check_free_cells();
  endtask

  // Latency into an idle egress port while the other three egress ports are busy.
  // The other ingress ports send back-to-back packets of 17 beats, so each
  // packet boundary falls one slot phase later than the one before, and a probe
  // at every third boundary meets all eight phases.
  task automatic latency_busy(inout int worst);
    int busy_beats = 17;
    int probes_per_port = 8;
    int worst_busy = 0;
    for (int p = 0; p < 4; p++) begin
      map_stream(STREAMS_PER_PORT * p + 7, 24 + p);
      map_stream(STREAMS_PER_PORT * p + 8, 28 + p);
    end

    for (int measured = 0; measured < 4; measured++) begin
      msf_packet probes [8];
      msf_packet traffic [4][$];
      bit phase_seen [8];
      longint start = cycle + 16;
      longint begin_cycle = cycle;
      int round_worst = 0;

      // Queue the busy traffic and the probes
      for (int p = 0; p < 4; p++) begin
        if (p == measured) continue;
        for (int k = 0; k < 3 * probes_per_port + 3; k++) begin
          msf_packet packet = new_packet(28 + p, 260, 0);
          traffic[p].push_back(packet);
          send(p, packet, start);
        end
      end
      for (int j = 0; j < probes_per_port; j++) begin
        probes[j] = new_packet(24 + measured, 256, 0);
        send(measured, probes[j], start + busy_beats * (3 * j + 3));
      end
      foreach (phase_seen[i]) phase_seen[i] = 0;
      history_start();

      // Wait for every probe at its egress port
      forever begin
        bit all = 1;
        @(posedge clk);
        collect();
        foreach (probes[j]) if (!egress_seen(measured, probes[j])) all = 0;
        if (all) break;
        if (cycle - begin_cycle > 1200) begin
          fail($sformatf("latency: probes on ingress %0d not delivered with the other egress ports busy", measured));
          break;
        end
      end
      wait_until(cycle + 2);
      history_active = 0;

      // Check each probe against the three busy ports
      foreach (probes[j]) begin
        longint arrival;
        longint departure;
        int latency;
        int phase;
        int k = 3 * j + 3;
        string busy_text = "";
        if (!egress_seen(measured, probes[j]) || !ingress_first.exists(probes[j].tag)) continue;
        arrival = ingress_first[probes[j].tag];
        departure = egress_cycle(measured, probes[j]);
        latency = int'(departure - arrival);
        phase = int'((arrival - release_cycle) % 8);
        phase_seen[phase] = 1;
        for (int p = 0; p < 4; p++) begin
          longint carried;
          if (p == measured) continue;
          if (!ingress_first.exists(traffic[p][k].tag) || ingress_first[traffic[p][k].tag] != arrival) begin
            fail($sformatf("latency: probe %0d on ingress %0d did not start in the same cycle as packet %0d on ingress %0d",
                           j, measured, k, p));
          end
          carried = beats_between(p, arrival, departure);
          busy_text = {busy_text, $sformatf(" %0d", carried)};
          if (carried < 0 || 4 * carried < 3 * latency) begin
            fail($sformatf("latency: egress %0d carried %0d beats in the %0d cycles of probe %0d, so it was not busy", p,
                           carried, latency, j));
          end
          if (latency - carried > worst_busy) worst_busy = int'(latency - carried);
        end
        if (latency > round_worst) round_worst = latency;
        if (latency > worst) worst = latency;
        note($sformatf("busy ports, probe on ingress %0d at slot phase %0d: %0d cycles, busy egress beats meanwhile%s",
                       measured, phase, latency, busy_text));
      end
      foreach (phase_seen[i]) if (!phase_seen[i]) fail($sformatf("latency: no probe on ingress %0d at slot phase %0d", measured, i));
      note($sformatf("busy ports, ingress %0d measured: largest latency %0d cycles", measured, round_worst));
      wait_idle();
    end
    note($sformatf("busy egress ports idled for at most %0d cycles under a probe", worst_busy));
  endtask

  // Latency into an idle egress port while the other three catch up on one
  // start bank. Each ingress w repeats the 72 beats of the one-start-bank
  // pattern, a 17-beat packet of flow 20 + w read by one stream on each of
  // egress 0, 1 and 2, and 55 beats of flow 24 + w, which no stream reads,
  // and starts 7 cycles after the ingress before it. A 16-beat packet of
  // flow 28 + w for egress 3 goes in front of one of its 17-beat packets, so
  // that it starts on the same bank and keeps the bank of those behind it.
  // The traffic runs in groups of 4 to 6 periods, and ingress w sends its
  // 16-beat packet in period w of each group, so that each ingress sends one
  // every 304 to 448 cycles and egress 3 has sent the one before. Egress 0, 1
  // and 2 are held not ready from 1,000, 1,040 and 1,080 cycles after the
  // traffic starts until 1,200, and the traffic runs on for 2,000 cycles.
  task automatic latency_start_bank(inout int worst);
    int period = 72;
    int hold_from [3] = '{1000, 1040, 1080};
    int hold_to = 1200;
    int traffic_cycles = 3200;
    int idle_gap = 400;
    int phases [3] = '{2, 5, 7};
    int limit = 30;
    int worst_all = 0;
    int over_all = 0;
    int probes_all = 0;
    longint quiet_from;
    logic [31:0] value;

    // Unbind the earlier streams of these flows, then bind the pattern's
    for (int p = 0; p < 4; p++) begin
      apb_write(stream_map_addr(STREAMS_PER_PORT * p + 3), 0);
      apb_write(stream_map_addr(STREAMS_PER_PORT * p + 7), 0);
      apb_write(stream_map_addr(STREAMS_PER_PORT * p + 8), 0);
    end
    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 3; p++) map_stream(STREAMS_PER_PORT * p + 4 + w, 20 + w);
      map_stream(STREAMS_PER_PORT * 3 + 4 + w, 28 + w);
    end
    wait_idle();
    quiet_from = cycle;

    foreach (phases[round]) begin
      string what = $sformatf("start bank latency, slot phase %0d", phases[round]);
      longint start = quiet_from + idle_gap;
      longint ready_at;
      longint stall_start [4];
      int drops_before [3];
      int drops_after [3];
      int missing [3];
      int groups [$];
      int length = 0;
      msf_packet probes [$];
      int probe_ingress [$];
      int segment_worst [3] = '{0, 0, 0};
      int segment_over [3] = '{0, 0, 0};
      int segment_count [3] = '{0, 0, 0};
      string segment_name [3] = '{"before the hold", "during the hold", "after the hold"};
      int round_worst = 0;
      longint packets_before = sink_packets(3);

      if (start < cycle + 16) start = cycle + 16;
      while ((start - release_cycle) % 8 != phases[round]) start++;
      for (int w = 0; w < 4; w++) stall_start[w] = stalls[w];

      // Queue the groups of periods, the same on every ingress
      while (length < traffic_cycles) begin
        int periods = rng.range(4, 6);
        groups.push_back(periods);
        length += period * periods + 16;
      end
      start_bank_multicast.delete();
      start_bank_ingress.delete();
      for (int w = 0; w < 4; w++) begin
        foreach (groups[g]) begin
          for (int k = 0; k < groups[g]; k++) begin
            msf_packet packet;
            if (k == w) begin
              packet = new_packet(28 + w, 256, 0);
              probes.push_back(packet);
              probe_ingress.push_back(w);
              start_bank_multicast.push_back(packet);
              start_bank_ingress.push_back(w);
              send(w, packet, start + 7 * w);
            end
            packet = new_packet(20 + w, 272, 0);
            start_bank_multicast.push_back(packet);
            start_bank_ingress.push_back(w);
            send(w, packet, start + 7 * w);
            send(w, new_packet(24 + w, 880, 0), start + 7 * w);
          end
        end
      end
      note($sformatf("%s: %0d groups of 4 to 6 periods, %0d packets of 16 beats for egress 3", what, groups.size(), probes.size()));

      // Hold egress 0, 1 and 2, then run them again
      for (int p = 0; p < 3; p++) begin
        wait_until(start + hold_from[p]);
        set_ready(p, 0, 1);
      end
      wait_until(start + hold_to);
      for (int p = 0; p < 3; p++) set_ready(p, 100, 0);
      ready_at = cycle;
      window_open();
      for (int p = 0; p < 3; p++) begin
        apb_read(egress_drop_addr(p), value);
        drops_before[p] = int'(value);
      end
      wait_until(start + traffic_cycles);
      window_close();
      for (int p = 0; p < 3; p++) begin
        real rate = real'(window_out_beats[p]) / real'(window_start);
        note($sformatf("%s: egress %0d carried %0.3f beats a cycle in the %0d cycles after it was ready again", what, p, rate,
                       window_start));
      end

      // Drain, then check every packet for egress 3
      for (int w = 0; w < 4; w++) while (source_busy(w) || in_open[w]) @(posedge clk);
      wait_idle();
      quiet_from = cycle;
      check_start_bank(what);
      foreach (probes[j]) begin
        longint arrival;
        longint departure;
        int latency;
        int segment;
        if (!ingress_first.exists(probes[j].tag) || !egress_seen(3, probes[j])) begin
          fail($sformatf("%s: %s from ingress %0d never left egress 3", what, probes[j].describe(), probe_ingress[j]));
          continue;
        end
        arrival = ingress_first[probes[j].tag];
        departure = egress_cycle(3, probes[j]);
        latency = int'(departure - arrival);
        segment = arrival < start + hold_from[0] ? 0 : arrival < ready_at ? 1 : 2;
        segment_count[segment]++;
        if (latency > segment_worst[segment]) segment_worst[segment] = latency;
        if (latency > limit) segment_over[segment]++;
        if (latency > round_worst) round_worst = latency;

        // Check that egress 3 had sent every earlier packet when this one came
        foreach (probes[i]) begin
          longint other = (longint'(3) << 32) | probes[i].tag;
          if (i == j || !ingress_first.exists(probes[i].tag) || !egress_last.exists(other)) continue;
          if (ingress_first[probes[i].tag] < arrival && egress_last[other] >= arrival) begin
            fail($sformatf("%s: egress 3 was still sending %s when %s came, so it was not idle", what, probes[i].describe(),
                           probes[j].describe()));
          end
        end
        if (latency > limit) begin
          note($sformatf("%s: %s from ingress %0d, in %0d cycles after the traffic started, left egress 3 after %0d cycles",
                         what, probes[j].describe(), probe_ingress[j], arrival - start, latency));
          fail($sformatf("%s: a 16-beat packet from ingress %0d into idle egress 3 left after %0d cycles, %0d cycles after the traffic started, above the specification's %0d",
                         what, probe_ingress[j], latency, arrival - start, limit));
        end
      end
      if (sink_packets(3) != packets_before + probes.size()) begin
        fail($sformatf("%s: egress 3 sent %0d packets, expected only the %0d of 16 beats", what, sink_packets(3) - packets_before,
                       probes.size()));
      end
      for (int s = 0; s < 3; s++) begin
        note($sformatf("%s: %s, %0d packets for egress 3, largest latency %0d cycles, %0d over %0d", what, segment_name[s],
                       segment_count[s], segment_worst[s], segment_over[s], limit));
        over_all += segment_over[s];
      end
      probes_all += probes.size();
      if (round_worst > worst_all) worst_all = round_worst;
      if (round_worst > worst) worst = round_worst;

      // Check that egress 0, 1 and 2 left out nothing accepted outside the hold
      for (int p = 0; p < 3; p++) begin
        apb_read(egress_drop_addr(p), value);
        drops_after[p] = int'(value);
        missing[p] = 0;
      end
      foreach (start_bank_multicast[i]) begin
        msf_packet packet = start_bank_multicast[i];
        longint entered;
        if (packet.flow >= 24 || !ingress_first.exists(packet.tag)) continue;
        entered = ingress_first[packet.tag];
        for (int p = 0; p < 3; p++) begin
          if (entered >= start + hold_from[p] && entered < ready_at) continue;
          if (!egress_seen(p, packet)) missing[p]++;
        end
      end
      for (int p = 0; p < 3; p++) begin
        note($sformatf("%s: egress %0d EGRESS_DROP +%0d once ready again, %0d multicast packets from outside the hold missing", what,
                       p, drops_after[p] - drops_before[p], missing[p]));
        if (drops_after[p] != drops_before[p]) fail($sformatf("%s: EGRESS_DROP[%0d] counted %0d packets once the port was ready again",
                                                              what, p, drops_after[p] - drops_before[p]));
        if (missing[p] != 0) fail($sformatf("%s: egress %0d left out %0d multicast packets that entered outside the hold", what, p,
                                            missing[p]));
      end
      for (int w = 0; w < 4; w++) begin
        if (stalls[w] != stall_start[w]) fail($sformatf("%s: ingress %0d dropped TREADY for %0d cycles in gap-free traffic", what, w,
                                                        stalls[w] - stall_start[w]));
      end
    end

    // Nothing may be dropped at admission
    for (int w = 0; w < 4; w++) begin
      apb_read(port_count_addr(w, CNT_ADMIT_DROP), value);
      if (value != 0) fail($sformatf("start bank latency: ingress %0d dropped %0d packets at admission", w, value));
    end
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM, CNT_ADMIT_DROP});
    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 3; p++) check_sent(STREAMS_PER_PORT * p + 4 + w);
      check_sent(STREAMS_PER_PORT * 3 + 4 + w);
    end
    note($sformatf("start bank latency: %0d packets into idle egress 3, largest latency %0d cycles, %0d over %0d", probes_all,
                   worst_all, over_all, limit));
  endtask

  // Read-side patterns and lockstep ingress
  task automatic report_rates(string pattern, int ports [$], real target, bit ingress_too);
    foreach (ports[i]) begin
      int p = ports[i];
      real in_rate = gbps(128 * window_in_beats[p]);
      real out_rate = gbps(128 * window_out_beats[p]);
      note($sformatf("%s: port %0d ingress %0.1f Gb/s, egress %0.1f Gb/s", pattern, p, in_rate, out_rate));
      if (idle_at[p].size() != 0) note($sformatf("%s: egress %0d idle in cycles%s", pattern, p, idle_list(p)));
      if (out_rate < target - 0.5) fail($sformatf("%s: egress %0d at %0.1f Gb/s, below %0.1f", pattern, p, out_rate, target));
      if (ingress_too && in_rate < target - 0.5) fail($sformatf("%s: ingress %0d at %0.1f Gb/s, below %0.1f", pattern, p, in_rate, target));
    end
  endtask

  task automatic test_read_patterns();
    longint start;
    longint stall_start [4];
    int users [$];
    int order [4];
    real line = 128.0 / period_ns;

    // Send 257 and then 300 bytes on four ports in lockstep, one to one
    for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 6, p);
    start = cycle + 16;
    for (int p = 0; p < 4; p++) stall_start[p] = stalls[p];
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 130; i++) send(p, new_packet(p, 257, 0), start);
      for (int i = 0; i < 115; i++) send(p, new_packet(p, 300, 0), start);
    end
    wait_until(start + 100);
    window_open();
    wait_until(start + 2100);
    window_close();
    report_rates("257 bytes one to one", '{0, 1, 2, 3}, line, 1);
    wait_until(start + 2300);
    window_open();
    wait_until(start + 4300);
    window_close();
    report_rates("300 bytes one to one", '{0, 1, 2, 3}, line, 1);
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      note($sformatf("lockstep: TREADY low for %0d cycles on ingress %0d", stalls[p] - stall_start[p], p));
      if (stalls[p] != stall_start[p]) fail($sformatf("lockstep: ingress %0d dropped TREADY for %0d cycles in gap-free traffic, in cycles%s",
                                                      p, stalls[p] - stall_start[p], stall_list(p, start)));
    end

    // Send 256-byte packets on four ports in lockstep, the shortest legal
    // length, which gives the switch controller its most accepts
    start = cycle + 16;
    for (int p = 0; p < 4; p++) stall_start[p] = stalls[p];
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 140; i++) send(p, new_packet(p, 256, 0), start);
    end
    wait_until(start + 100);
    window_open();
    wait_until(start + 2100);
    window_close();
    report_rates("256 bytes one to one", '{0, 1, 2, 3}, line, 1);
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      if (stalls[p] != stall_start[p]) fail($sformatf("256 bytes: ingress %0d dropped TREADY for %0d cycles in gap-free traffic, in cycles%s",
                                                      p, stalls[p] - stall_start[p], stall_list(p, start)));
    end

    // Alternate two flows on each of two ports onto two egress ports
    map_stream(STREAMS_PER_PORT * 2 + 7, 4);
    map_stream(STREAMS_PER_PORT * 3 + 7, 5);
    map_stream(STREAMS_PER_PORT * 2 + 8, 6);
    map_stream(STREAMS_PER_PORT * 3 + 8, 7);
    start = cycle + 16;
    for (int i = 0; i < 130; i++) begin
      send(0, new_packet(4 + (i % 2), 257, 0), start);
      send(1, new_packet(6 + (i % 2), 257, 0), start);
    end
    wait_until(start + 150);
    window_open();
    wait_until(start + 2150);
    window_close();
    report_rates("alternating flows", '{2, 3}, line, 0);
    wait_idle();

    // Start every 17-beat packet on a bank of one parity, two ingress ports per egress port
    map_stream(STREAMS_PER_PORT * 0 + 9, 8);
    map_stream(STREAMS_PER_PORT * 0 + 10, 9);
    map_stream(STREAMS_PER_PORT * 1 + 9, 10);
    map_stream(STREAMS_PER_PORT * 1 + 10, 11);
    start = cycle + 16;
    for (int i = 0; i < 66; i++) begin
      send(0, new_packet(8, 257, 0), start + 34 * i);
      send(1, new_packet(9, 257, 0), start + 34 * i + 17);
      send(2, new_packet(10, 257, 0), start + 34 * i + 1);
      send(3, new_packet(11, 257, 0), start + 34 * i + 18);
    end
    wait_until(start + 150);
    window_open();
    wait_until(start + 2150);
    window_close();
    report_rates("one bank parity", '{0, 1}, line, 0);
    wait_idle();

    // Send random lengths over random maps
    permutation(order);
    for (int p = 0; p < 4; p++) begin
      pick_users(2, users);
      map_stream(STREAMS_PER_PORT * order[p] + users[0], 12 + 2 * p);
      map_stream(STREAMS_PER_PORT * order[p] + users[1], 13 + 2 * p);
    end
    start = cycle + 16;
    for (int p = 0; p < 4; p++) begin
      int flows [$] = '{12 + 2 * p, 13 + 2 * p};
      void'(fill_port(p, flows, 5300, start, 256, 1500));
    end
    wait_until(start + 1000);
    window_open();
    wait_until(start + 5000);
    window_close();
    report_rates("random lengths and maps", '{0, 1, 2, 3}, line, 1);
    wait_idle();
    check_free_cells();

    patterns_multicast_start_bank();
  endtask

  // Every ingress repeats 72 gap-free beats: a 17-beat packet of flow 20 + w,
  // which one stream on every egress port reads, then 55 beats of flow 24 + w,
  // which no stream reads. Ingress w starts step x w cycles after ingress 0.
  // Writer w owns bank (t + w) mod 8 in slot t, so a step of 7, or of -1,
  // puts every 17-beat packet on the same start bank.
  msf_packet start_bank_multicast [$];
  int start_bank_ingress [$];

  function automatic void send_start_bank_periods(longint start, int step, int periods);
    int fillers [3] = '{288, 288, 304};
    start_bank_multicast.delete();
    start_bank_ingress.delete();
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < periods; k++) begin
        msf_packet packet = new_packet(20 + w, 272, 0);
        start_bank_multicast.push_back(packet);
        start_bank_ingress.push_back(w);
        send(w, packet, start + step * w);
        foreach (fillers[i]) send(w, new_packet(24 + w, fillers[i], 0), start + step * w);
      end
    end
  endfunction

  // Check that every listed packet started on the common bank. A beat 0
  // taken in cycle c on ingress w is written into bank (c + w) mod 8 plus a
  // fixed latency, so c + w must agree modulo 8.
  task automatic check_start_bank(string what);
    int first_offset = -1;
    int misplaced = 0;
    collect();
    foreach (start_bank_multicast[i]) begin
      msf_packet packet = start_bank_multicast[i];
      int w = start_bank_ingress[i];
      int offset;
      if (!ingress_first.exists(packet.tag)) begin
        fail($sformatf("%s: ingress %0d never started %s", what, w, packet.describe()));
        return;
      end
      offset = int'((ingress_first[packet.tag] + w) % 8);
      if (first_offset < 0) first_offset = offset;
      if (offset != first_offset) begin
        if (misplaced == 0) fail($sformatf("%s: ingress %0d started %s in cycle %0d, off the common start bank", what, w,
                                           packet.describe(), ingress_first[packet.tag]));
        misplaced++;
      end
    end
    note($sformatf("%s: %0d of %0d packets on the common start bank", what,
                   start_bank_multicast.size() - misplaced, start_bank_multicast.size()));
  endtask

  // Run the pattern at each of the eight slot phases with every egress port
  // ready, so that each is offered 68 beats in 72 cycles
  task automatic patterns_multicast_start_bank();
    int period = 72;
    int offered = 68;
    int warm_up = 4;
    int measured = 20;
    int drops [4];
    logic [31:0] value;

    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 11 + w, 20 + w);
    end
    for (int phase = 0; phase < 8; phase++) begin
      longint start = cycle + 16;
      longint stall_start [4];
      while ((start - release_cycle) % 8 != phase) start++;
      for (int w = 0; w < 4; w++) stall_start[w] = stalls[w];
      send_start_bank_periods(start, -1, warm_up + measured + 2);

      // Measure whole periods after the warm-up
      wait_until(start + warm_up * period);
      window_open();
      wait_until(start + (warm_up + measured) * period);
      window_close();
      for (int p = 0; p < 4; p++) begin
        real rate = real'(window_out_beats[p]) / real'(measured * period);
        note($sformatf("one start bank, slot phase %0d: egress %0d carried %0d beats in %0d cycles, %0.3f beats a cycle",
                       phase, p, window_out_beats[p], measured * period, rate));

        // Allow one 17-beat packet that a window edge can cut, since a queue
        // that keeps up stays within the 30-cycle latency
        if (window_out_beats[p] < offered * measured - 17) begin
          fail($sformatf("one start bank, slot phase %0d: egress %0d at %0.3f beats a cycle, below the offered %0d in %0d",
                         phase, p, rate, offered, period));
        end
      end
      wait_idle();
      for (int w = 0; w < 4; w++) begin
        if (stalls[w] != stall_start[w]) fail($sformatf("one start bank, slot phase %0d: ingress %0d dropped TREADY for %0d cycles in gap-free traffic",
                                                        phase, w, stalls[w] - stall_start[w]));
      end
    end

    // Nothing may be dropped at admission
    for (int w = 0; w < 4; w++) begin
      apb_read(port_count_addr(w, CNT_ADMIT_DROP), value);
      drops[w] = int'(value);
    end
    note($sformatf("one start bank: ADMIT_DROP %0d %0d %0d %0d", drops[0], drops[1], drops[2], drops[3]));
    foreach (drops[w]) if (drops[w] != 0) fail($sformatf("one start bank: ingress %0d dropped %0d packets at admission", w, drops[w]));
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM, CNT_ADMIT_DROP});
    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 4; p++) check_sent(STREAMS_PER_PORT * p + 11 + w);
    end
    check_free_cells();
  endtask

  // Multicast, sparse and dense flows, a flow with no stream
  task automatic test_multicast();
    int multicast [5] = '{3, 16 + 5, 16 + 6, 32 + 7, 48 + 9};
    longint start;
    longint when;

    foreach (multicast[i]) map_stream(multicast[i], 1);
    map_stream(32 + 1, 2);
    map_stream(48 + 2, 3);
    start = cycle + 16;

    // Send the multicast flow at a quarter of line rate, as egress 1 carries it twice
    when = start;
    for (int i = 0; i < 30; i++) begin
      msf_packet packet = new_packet(1, rng.range(256, 600), rng.chance(20));
      send(0, packet, when);
      when += 4 * packet.beats() + rng.range(0, 8);
    end

    // Send the dense flow at about two thirds of line rate
    when = start;
    for (int i = 0; i < 60; i++) begin
      msf_packet packet = new_packet(2, rng.range(256, 512), 0);
      send(1, packet, when);
      when += packet.beats() + packet.beats() / 2;
    end

    // Send the sparse flow
    for (int i = 0; i < 8; i++) send(2, new_packet(3, 256, 0), start + 280 * i);

    // Send a flow that no stream reads
    for (int i = 0; i < 20; i++) send(3, new_packet(4, rng.range(256, 1500), 0), start + 60 * i);

    wait_until(start + 1000);
    begin
      logic [31:0] free;
      apb_read(ADDR_FREE_CELLS, free);
      note($sformatf("FREE_CELLS %0d under traffic", free));
    end
    wait_idle();
    check_free_cells();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM});
    foreach (multicast[i]) check_sent(multicast[i]);
    check_sent(32 + 1);
    check_sent(48 + 2);
    for (int f = 1; f <= 4; f++) check_flow_counters(f);

    multicast_deep_queue();
    multicast_drained_head();
    multicast_cell_reuse();
    multicast_held_start_bank();
    multicast_round_robin();
    multicast_counted_streams('{STREAMS_PER_PORT * 3 + 11, STREAMS_PER_PORT * 3 + 13}, '{14, 15});

    // Repeat on streams nine apart, so that the round-robin search passes
    // eight streams with nothing waiting on one side and wraps on the other
    multicast_counted_streams('{STREAMS_PER_PORT * 3 + 2, STREAMS_PER_PORT * 3 + 11}, '{17, 18});
  endtask

  // A queue of 48 packets, the egress share, on one stream while its egress port is stopped
  task automatic multicast_deep_queue();
    int stream = 32;
    int flow = 5;
    int depth = EGRESS_SHARE;
    logic [31:0] free;

    map_stream(stream, flow);
    set_ready(2, 0, 1);
    wait_until(cycle + 20);
    for (int i = 0; i < depth; i++) send(0, new_packet(flow, 100, 0), cycle + 4);
    settle();
    apb_read(ADDR_FREE_CELLS, free);
    note($sformatf("%0d one-cell packets queued on stream %0d, FREE_CELLS %0d", depth, stream, free));

    // The stopped port may already have read the cells of the packets next in line
    if (free < CELLS - depth || free > CELLS - depth + MAX_CELLS) begin
      fail($sformatf("FREE_CELLS reads %0d with %0d packets queued, expected %0d to %0d", free, depth, CELLS - depth,
                     CELLS - depth + MAX_CELLS));
    end
    check_port_counters(0, '{CNT_RX, CNT_ACCEPTED});

    // Drain the queue, which must leave whole and in order
    set_ready(2, 100, 0);
    wait_idle();
    check_sent(stream);
    check_free_cells();
  endtask

  // Wait until an egress port has sent a packet
  task automatic wait_egress(int port, msf_packet packet, int limit, string what);
    longint start = cycle;
    while (!egress_seen(port, packet) && cycle - start < limit) begin
      @(posedge clk);
      collect();
    end
    if (!egress_seen(port, packet)) fail($sformatf("%s: egress %0d did not send %s within %0d cycles", what, port,
                                                   packet.describe(), limit));
  endtask

  // A stream that has sent its flow's last packet must take the next one as
  // its head while a stream on a stopped port still holds that last packet.
  // In the second round the stopped port's slots are full of another flow's
  // packets, so the packet is still queued on its stream.
  task automatic multicast_drained_head();
    int flow = 10;
    int other_flow = 11;
    int drained = 11;
    int stopped = 16 + 11;

    map_stream(drained, flow);
    map_stream(stopped, flow);
    map_stream(16 + 12, other_flow);
    for (int round = 0; round < 2; round++) begin
      msf_packet last;
      msf_packet next;

      // Stop egress 1, and fill its slots with packets that cannot finish
      set_ready(1, 0, 1);
      wait_until(cycle + 20);
      if (round == 1) begin
        send(1, new_packet(other_flow, 640, 0), cycle + 4);
        for (int i = 0; i < 3; i++) send(1, new_packet(other_flow, 256, 0), cycle + 4);
        settle();
      end

      // Send the last packet, which only the running port sends
      last = new_packet(flow, 1500, 0);
      send(0, last, cycle + 4);
      wait_egress(0, last, 1000, "drained head");
      wait_until(cycle + 20);

      // Send the next packet, which the drained stream must send at once
      next = new_packet(flow, 300, 0);
      send(0, next, cycle + 4);
      wait_egress(0, next, 400, "drained head");
      if (egress_seen(1, last)) fail("drained head: stopped egress 1 sent a packet");
      note($sformatf("round %0d: stream %0d sent the next packet while stream %0d held the last one", round, drained,
                     stopped));

      // Run egress 1, which must send both packets in order
      set_ready(1, 100, 0);
      wait_idle();
      if (!egress_seen(1, last) || !egress_seen(1, next) || egress_cycle(1, next) < egress_cycle(1, last)) begin
        fail($sformatf("drained head: stream %0d did not send %s and then %s", stopped, last.describe(), next.describe()));
      end
    end
    check_sent(drained);
    check_sent(stopped);
    check_sent(16 + 12);
    check_free_cells();
  endtask

  // A flow's last packet is sent and freed, so its first cell can be granted
  // again while the flow still points at it. Each round sends one one-cell
  // packet of flow 12 on ingress 0, waits until both its streams have sent it,
  // then sends four one-cell packets of flow 13 on the same ingress. With one
  // writer busy, the refills of its two-entry prefetch take the extreme free
  // cells, so the freed cell comes back within the first three, and a later
  // packet of flow 13 is linked into it. Stream 40 of flow 13 is stopped, so
  // the packet in the reused cell and its link are still live when the next
  // packet of flow 12 arrives.
  task automatic multicast_cell_reuse();
    int flow = 12;
    int reused_by = 13;
    int streams [3] = '{12, 16 + 13, 40};
    msf_packet packet;

    map_stream(streams[0], flow);
    map_stream(streams[1], flow);
    map_stream(streams[2], reused_by);
    set_ready(2, 0, 1);
    wait_until(cycle + 20);
    for (int round = 0; round < 6; round++) begin
      packet = new_packet(flow, 100, 0);
      send(0, packet, cycle + 4);
      wait_egress(0, packet, 400, "cell reuse");
      wait_egress(1, packet, 400, "cell reuse");
      wait_until(cycle + 40);
      for (int i = 0; i < 4; i++) send(0, new_packet(reused_by, 100, 0), cycle + 4);
      settle();
    end

    // The next packet of flow 12 goes to its own streams, not behind flow 13
    packet = new_packet(flow, 100, 0);
    send(0, packet, cycle + 4);
    wait_egress(0, packet, 400, "cell reuse");
    wait_egress(1, packet, 400, "cell reuse");
    set_ready(2, 100, 0);
    wait_idle();
    foreach (streams[i]) check_sent(streams[i]);
    check_free_cells();
    note("flow 12 after its last cell was reused by flow 13 done");
  endtask

  // One flow on two streams of egress 3, one one-cell packet at a time into
  // the idle port. Each packet leaves once on each stream, and the port must
  // serve the two streams round-robin, so neither may send twice in a row
  // while the other has a copy waiting.
  task automatic multicast_round_robin();
    int port = 3;
    int streams [2] = '{STREAMS_PER_PORT * 3 + 10, STREAMS_PER_PORT * 3 + 12};
    int flow = 16;
    int packets = 8;
    int next [2];
    int last = -1;
    longint start;
    string text = "";
    string problem = "";

    foreach (streams[i]) map_stream(streams[i], flow);
    foreach (streams[i]) next[i] = model.sent_cycles[streams[i]].size();
    start = cycle + 16;
    for (int i = 0; i < packets; i++) send(0, new_packet(flow, 100, 0), start + 100 * i);
    wait_idle();

    // Merge the two streams' last beats in time
    for (int i = 0; i < 2 * packets; i++) begin
      int which;
      int waiting;
      if (next[0] >= model.sent_cycles[streams[0]].size() || next[1] >= model.sent_cycles[streams[1]].size()) begin
        which = next[0] < model.sent_cycles[streams[0]].size() ? 0 : 1;
      end else begin
        which = model.sent_cycles[streams[0]][next[0]] < model.sent_cycles[streams[1]][next[1]] ? 0 : 1;
      end
      next[which]++;
      waiting = model.sent_cycles[streams[1 - which]].size() - next[1 - which];
      text = {text, $sformatf(" %0d", streams[which])};
      if (problem == "" && which == last && waiting > 0) begin
        problem = $sformatf("stream %0d sent twice in a row at place %0d while stream %0d had %0d packets waiting",
                            streams[which], i, streams[1 - which], waiting);
      end
      last = which;
    end
    note($sformatf("round robin: egress %0d sent one flow's copies on streams%s", port, text));
    if (problem != "") fail({"round robin: ", problem});
    foreach (streams[i]) check_sent(streams[i]);
  endtask

  // Two streams of egress 3 take one-cell packets of their own flows in turn
  // while the port is stopped. The port's order fills with 16 of them, and
  // the rest are counted for their streams. Once the port runs, the heads of
  // the order alternate, and so do the counted packets, which take every
  // other start. Neither stream may then leave three times in a row or get
  // more than two packets ahead of the other.
  // The stopped port reads at most 12 one-cell packets ahead, so the 16
  // heads and the 16 counted packets between them are out before the last
  // four. The order is empty by then, and the two streams must alternate.
  task automatic multicast_counted_streams(int streams [2], int flows [2]);
    int port = 3;
    int total = EGRESS_SHARE;
    int round_robin = 4;
    msf_packet packets [$];
    int order [$];
    int left [2];
    int sent [2];
    string text = "";
    string problem = "";

    foreach (streams[i]) map_stream(streams[i], flows[i]);
    set_ready(port, 0, 1);
    wait_until(cycle + 20);
    for (int i = 0; i < total; i++) begin
      msf_packet packet = new_packet(flows[i % 2], 100, 0);
      packets.push_back(packet);
      send(0, packet, cycle + 4);
    end
    settle();
    set_ready(port, 100, 0);
    wait_idle();

    // Order the packets by their first beat out
    foreach (packets[i]) begin
      int place = 0;
      if (!egress_seen(port, packets[i])) begin
        fail($sformatf("counted streams: egress %0d never sent %s", port, packets[i].describe()));
        return;
      end
      while (place < order.size() && egress_cycle(port, packets[order[place]]) < egress_cycle(port, packets[i])) place++;
      order.insert(place, i);
    end

    // Check the turns of the two streams
    left = '{total / 2, total / 2};
    sent = '{0, 0};
    foreach (order[i]) begin
      int which = order[i] % 2;
      int other = 1 - which;
      bit again = i >= 1 && order[i - 1] % 2 == which;
      text = {text, which == 0 ? "a" : "b"};
      left[which]--;
      sent[which]++;
      if (problem != "" || left[other] == 0) continue;
      if (again && i >= 2 && order[i - 2] % 2 == which) begin
        problem = $sformatf("stream %0d left three times in a row at place %0d while stream %0d had %0d packets waiting",
                            streams[which], i, streams[other], left[other]);
      end else if (sent[which] > sent[other] + 2) begin
        problem = $sformatf("stream %0d sent %0d packets to %0d of stream %0d, which had %0d waiting", streams[which],
                            sent[which], sent[other], streams[other], left[other]);
      end else if (again && i >= total - round_robin) begin
        problem = $sformatf("stream %0d left twice in a row at place %0d with the order empty while stream %0d had %0d packets waiting",
                            streams[which], i, streams[other], left[other]);
      end
    end
    note($sformatf("counted streams: egress %0d sent a (stream %0d) and b (stream %0d) as %s", port, streams[0], streams[1], text));
    if (problem != "") fail({"counted streams: ", problem});
    foreach (streams[i]) check_sent(streams[i]);
    check_free_cells();
  endtask

  // The one-start-bank pattern runs on while egress 0, 1 and 3 are held not
  // ready for 100 cycles, at slot phases 2 and 5. Once they are ready again,
  // every egress port must be back at its offered 68 beats in 72 cycles and
  // leave nothing out. Each round starts after every ingress has been idle
  // for 400 cycles.
  task automatic multicast_held_start_bank();
    int period = 72;
    int offered = 68;
    int settle_cycles = 1600;
    int window = 6000;
    int idle_gap = 400;
    int hold_cycles = 100;
    bit [3:0] held_ports = 4'b1011;
    int phases [2] = '{2, 5};
    longint quiet_from = cycle;
    logic [31:0] value;

    // Hold from 64 cycles into the fifth period, once every ingress is in
    // step. The offset within the period matters, because a hold at some
    // other offsets leaves the egress ports in step.
    int hold_from = 4 * period + 64;

    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 4 + w, 20 + w);
    end

    for (int round = 0; round < 2; round++) begin
      string what = $sformatf("held round %0d", round + 1);
      longint start = quiet_from + idle_gap;
      longint ready_at;
      longint window_from;
      longint window_to;
      longint stall_start [4];
      int drops_before [4];
      int drops_after [4];
      int missing [4];
      string held_text = "";

      if (start < cycle + 16) start = cycle + 16;
      while ((start - release_cycle) % 8 != phases[round]) start++;
      for (int w = 0; w < 4; w++) stall_start[w] = stalls[w];
      send_start_bank_periods(start, 7, (hold_from + hold_cycles + settle_cycles + window) / period + 2);
      for (int p = 0; p < 4; p++) if (held_ports[p]) held_text = {held_text, $sformatf(" %0d", p)};
      note($sformatf("%s: slot phase %0d, egress%s held for %0d cycles", what, phases[round], held_text, hold_cycles));

      // Hold the chosen egress ports, then run them again
      wait_until(start + hold_from);
      for (int p = 0; p < 4; p++) if (held_ports[p]) set_ready(p, 0, 1);
      wait_until(start + hold_from + hold_cycles);
      for (int p = 0; p < 4; p++) set_ready(p, 100, 0);
      ready_at = cycle;

      // Measure the window and read EGRESS_DROP at both ends
      wait_until(ready_at + settle_cycles);
      window_from = cycle;
      window_open();
      for (int p = 0; p < 4; p++) begin
        apb_read(egress_drop_addr(p), value);
        drops_before[p] = int'(value);
      end
      wait_until(window_from + window);
      window_close();
      window_to = cycle;
      for (int p = 0; p < 4; p++) begin
        apb_read(egress_drop_addr(p), value);
        drops_after[p] = int'(value);
      end

      // Drain, then count the window's multicast packets missing at each port
      for (int w = 0; w < 4; w++) while (source_busy(w) || in_open[w]) @(posedge clk);
      quiet_from = cycle;
      wait_idle();
      check_start_bank(what);
      for (int p = 0; p < 4; p++) missing[p] = 0;
      foreach (start_bank_multicast[i]) begin
        msf_packet packet = start_bank_multicast[i];
        longint entered;
        if (!ingress_first.exists(packet.tag)) continue;
        entered = ingress_first[packet.tag];
        if (entered < window_from || entered >= window_to) continue;
        for (int p = 0; p < 4; p++) if (!egress_seen(p, packet)) missing[p]++;
      end

      for (int p = 0; p < 4; p++) begin
        real rate = real'(window_out_beats[p]) / real'(window);
        note($sformatf("%s: egress %0d rate %0.4f of line (%0d beats in %0d cycles), EGRESS_DROP +%0d, %0d packets missing",
                       what, p, rate, window_out_beats[p], window, drops_after[p] - drops_before[p], missing[p]));

        // Allow one 17-beat packet that a window edge can cut
        if (window_out_beats[p] < offered * window / period - 17) begin
          fail($sformatf("%s: egress %0d at %0.4f of line over %0d cycles after back-pressure, below the offered %0d in %0d",
                         what, p, rate, window, offered, period));
        end
        if (drops_after[p] != drops_before[p]) fail($sformatf("%s: EGRESS_DROP[%0d] counted %0d packets in the window", what, p,
                                                              drops_after[p] - drops_before[p]));
        if (missing[p] != 0) fail($sformatf("%s: egress %0d left out %0d multicast packets that entered in the window", what, p,
                                            missing[p]));
      end
      for (int w = 0; w < 4; w++) begin
        if (stalls[w] != stall_start[w]) fail($sformatf("%s: ingress %0d dropped TREADY for %0d cycles in gap-free traffic", what, w,
                                                        stalls[w] - stall_start[w]));
      end
    end

    // Nothing may be dropped at admission
    for (int w = 0; w < 4; w++) begin
      apb_read(port_count_addr(w, CNT_ADMIT_DROP), value);
      if (value != 0) fail($sformatf("held rounds: ingress %0d dropped %0d packets at admission", w, value));
    end
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM, CNT_ADMIT_DROP});
    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 4; p++) check_sent(STREAMS_PER_PORT * p + 4 + w);
    end
    check_free_cells();
  endtask

  // Seamless merge
  task automatic test_merge();
    msf_packet path [$];
    longint start;
    msf_packet single [$];
    int resync = 3;
    int resumed;

    apb_write(ADDR_RESYNC, resync);
    map_stream(32 + 1, 1);
    map_stream(48 + 1, 2);
    map_stream(0 + 1, 3);
    map_stream(16 + 1, 4);
    map_stream(16 + 2, 5);
    start = cycle + 16;

    // Send flow 1 on ingress 0 and 1, the second path 60 cycles behind, with losses on both
    for (int i = 0; i < 60; i++) path.push_back(new_packet(1, rng.range(256, 400), 0));
    foreach (path[i]) begin
      if (!(i inside {10, 11, 25, 40, 50})) send(0, path[i], start);
      if (!(i inside {15, 30, 31, 41, 50})) send(1, path[i], start + 60);
    end

    // Send flow 2 on ingress 2 and 3, the second path 40 packets behind and so late
    path.delete();
    for (int i = 0; i < 60; i++) path.push_back(new_packet(2, 320, 0));
    foreach (path[i]) send(2, path[i], start);
    for (int i = 0; i < 20; i++) send(3, path[i], start + 40 * path[0].beats());
    wait_idle();
    note("two paths with skew, losses and late packets done");

    // Send both copies of flow 3 in the same cycle
    path.delete();
    start = cycle + 16;
    for (int i = 0; i < 10; i++) path.push_back(new_packet(3, 288, 0));
    foreach (path[i]) begin
      send(0, path[i], start);
      send(1, path[i], start);
    end
    wait_idle();
    note("copies in the same cycle done");

    // Restart flow 4 on both paths, by +39,000 and then by +26,000
    path.delete();
    start = cycle + 16;
    for (int i = 0; i < 60; i++) begin
      if (i == 20) next_seq[4] = (next_seq[4] + 39000) & 16'hFFFF;
      if (i == 40) next_seq[4] = (next_seq[4] + 26000) & 16'hFFFF;
      path.push_back(new_packet(4, 300, 0));
    end
    foreach (path[i]) begin
      send(2, path[i], start);
      send(3, path[i], start + 2 * path[0].beats() + 3);
    end

    // Restart flow 5 on one path
    for (int i = 0; i < 12; i++) begin
      if (i == 6) next_seq[5] = (next_seq[5] + 39000) & 16'hFFFF;
      single.push_back(new_packet(5, 256, 0));
      send(0, single[i], start + 40 * i);
    end
    wait_idle();

    // Check that output resumes within the programmed count after each restart
    for (int f = 4; f <= 5; f++) begin
      int late = 0;
      foreach (model.sends[i]) if (model.sends[i].packet.flow == f && model.sends[i].outcome == CNT_LATE) late++;
      note($sformatf("flow %0d: %0d late packets with RESYNC %0d", f, late, resync));
    end
    resumed = -1;
    for (int i = 20; i < 40; i++) begin
      if (egress_seen(1, path[i]) && (resumed < 0 || egress_cycle(1, path[i]) < egress_cycle(1, path[resumed]))) resumed = i;
    end
    note($sformatf("flow 4: first packet after the +39,000 restart that left is number %0d of the new numbers", resumed - 19));
    if (resumed < 0 || resumed - 20 > resync + 2) fail("flow 4 did not resume within RESYNC packets after restarting on both paths");
    if (!egress_seen(1, path[40])) fail("flow 4 did not follow the +26,000 jump at once");
    resumed = -1;
    for (int i = 6; i < 12; i++) begin
      if (egress_seen(1, single[i]) && resumed < 0) resumed = i;
    end
    note($sformatf("flow 5: first packet after the +39,000 restart that left is number %0d of the new numbers", resumed - 5));
    if (resumed < 0 || resumed - 6 > resync - 1) fail("flow 5 did not resume at the RESYNC-th packet after restarting");
    // Lower RESYNC below a count that late packets have already built up
    apb_write(ADDR_RESYNC, 0);
    map_stream(16 + 3, 6);
    start = cycle + 8;
    for (int i = 0; i < 4; i++) send(0, new_packet(6, 256, 0), start);
    next_seq[6] = (next_seq[6] - 100) & 16'hFFFF;
    for (int i = 0; i < 5; i++) send(0, new_packet(6, 256, 0), start);
    wait_idle();
    apb_write(ADDR_RESYNC, resync);
    start = cycle + 8;
    for (int i = 0; i < 3; i++) send(0, new_packet(6, 256, 0), start);
    wait_idle();
    note("RESYNC lowered below the late count of flow 6");

    for (int f = 1; f <= 6; f++) check_flow_counters(f);
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_DUPLICATE, CNT_LATE});
    check_free_cells();

    merge_back_to_back();
    merge_header_pause(1);
    merge_header_pause(1000);
    merge_write_back_wait(resync);
    merge_short_packets();
  endtask

  // Copies of two flows on all four ports, one cycle apart, so that each
  // decision reads the entry that the decision before it has just written.
  // Packets of four beats give a decision in every cycle, and a third flow
  // replaces some copies.
  task automatic merge_back_to_back();
    msf_packet path [$];
    longint start = cycle + 16;

    map_stream(16 + 4, 7);
    map_stream(32 + 4, 8);
    map_stream(48 + 4, 9);
    for (int i = 0; i < 60; i++) path.push_back(new_packet(7 + rng.range(0, 1), 64, rng.chance(20)));
    for (int p = 0; p < 4; p++) begin
      foreach (path[i]) begin
        if ((i + p) % 5 == 0) send(p, new_packet(9, 64, 0), start + p);
        else send(p, path[i], start + p);
      end
    end
    wait_idle();
    for (int f = 7; f <= 9; f++) check_flow_counters(f);
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_DUPLICATE, CNT_LATE});
    check_sent(16 + 4);
    check_sent(32 + 4);
    check_sent(48 + 4);
    check_free_cells();
    note("copies on four ports one cycle apart done");
  endtask

  // Ingress 0 and 1 repeat a 64-byte packet of flow 17 numbered 1,000 below
  // its newest, which is late, and ingress 2 and 3 do the same for flow 18,
  // with TVALID gaps. Each late decision writes the count of late packets
  // back, and a gap in a header makes its port read the flow table again, so
  // the entries of both flows wait in the write-back buffer side by side and
  // each decision must find its flow's newest count in whichever slot it
  // waits. With RESYNC at 15, exactly the 15th copy restarts its flow and the
  // copies after it are duplicates, whichever port they come from.
  task automatic merge_write_back_wait(int resync);
    int copies = 20;
    int counters [3] = '{CNT_ACCEPTED, CNT_LATE, CNT_DUPLICATE};
    int expected [3] = '{1, 14, 2 * 20 - 15};
    logic [31:0] value;

    apb_write(ADDR_RESYNC, 15);
    map_stream(16 + 7, 17);
    map_stream(32 + 7, 18);
    send(0, new_packet(17, 256, 0), cycle + 4);
    send(2, new_packet(18, 256, 0), cycle + 4);
    wait_idle();
    for (int round = 0; round < 20; round++) begin
      msf_packet late [2];
      int totals [2][3];
      longint start;

      // Read the counters before the round
      for (int f = 0; f < 2; f++) begin
        foreach (counters[k]) begin
          totals[f][k] = 0;
          for (int p = 2 * f; p < 2 * f + 2; p++) begin
            apb_read(port_count_addr(p, counters[k]), value);
            totals[f][k] -= int'(value);
          end
        end
      end

      // Send the copies, and let the restart set the number that each flow expects next
      start = cycle + 16;
      for (int f = 0; f < 2; f++) begin
        next_seq[17 + f] = (next_seq[17 + f] - 1000) & 16'hFFFF;
        late[f] = new_packet(17 + f, 64, 0);
        for (int i = 0; i < copies; i++) begin
          send(2 * f, late[f], start, 40);
          send(2 * f + 1, late[f], start, 40);
        end
      end
      wait_idle();

      // Which copy is late, accepted or a duplicate is free, so only the sums are fixed
      for (int f = 0; f < 2; f++) begin
        foreach (counters[k]) begin
          for (int p = 2 * f; p < 2 * f + 2; p++) begin
            apb_read(port_count_addr(p, counters[k]), value);
            totals[f][k] += int'(value);
            model.port_doubt[p][counters[k]] += copies;
          end
          if (totals[f][k] != expected[k]) begin
            fail($sformatf("round %0d: %0d copies of a late packet of flow %0d with RESYNC 15 counted %0d %s, expected %0d",
                           round, 2 * copies, 17 + f, totals[f][k], counter_name(counters[k]), expected[k]));
          end
        end
      end
      note($sformatf("round %0d: 2 x %0d copies of a late packet on flows 17 and 18: %0d and %0d late", round, copies,
                     totals[0][1], totals[1][1]));
    end
    apb_write(ADDR_RESYNC, resync);
    check_flow_counters(17);
    check_flow_counters(18);
    check_sent(16 + 7);
    check_sent(32 + 7);
    check_free_cells();
    note("late copies of two flows done");
  endtask

  // One flow on each port, in 64-byte packets back to back, all accepted.
  // Every packet has a take and a done besides its accept in the switch
  // controller, four times the rate of 256-byte packets.
  task automatic merge_short_packets();
    longint start = cycle + 16;
    for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 6, 13 + p);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 60; i++) send(p, new_packet(13 + p, 64, rng.chance(20)), start + p);
    end
    wait_idle();
    for (int f = 13; f <= 16; f++) check_flow_counters(f);
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_DUPLICATE, CNT_LATE});
    for (int p = 0; p < 4; p++) check_sent(STREAMS_PER_PORT * p + 6);
    check_free_cells();
    note("64-byte packets of one flow on each port done");
  endtask

  // Ingress 0 pauses after beat 0 of the packet that flow 10 expects, while
  // ingress 1 sends the other copy without a gap. Which copy is decided first
  // is free, but exactly one must be accepted, and the next two packets on
  // both ports must follow. Ingress 2 and 3 keep sending other flows
  // meanwhile, into idle egress ports, within the latency limit.
  task automatic merge_header_pause(int pause);
    int flow = 10;
    msf_packet packets [3];
    msf_packet others [$];
    int accepted_before = 0;
    int duplicates_before = 0;
    logic [31:0] value;
    int accepted_now = 0;
    int duplicates_now = 0;
    int worst = 0;
    longint start;
    msf_tb_item item;

    map_stream(5, flow);
    map_stream(32 + 5, 11);
    map_stream(48 + 5, 12);

    // Set the number that the flow expects
    if (pause == 1) begin
      msf_packet first = new_packet(flow, 256, 0);
      send(0, first, cycle + 4);
      send(1, first, cycle + 4);
      wait_idle();
    end
    for (int p = 0; p < 2; p++) begin
      apb_read(port_count_addr(p, CNT_ACCEPTED), value);
      accepted_before += int'(value);
      apb_read(port_count_addr(p, CNT_DUPLICATE), value);
      duplicates_before += int'(value);
    end

    // Pause ingress 0 after beat 0, and send the other copy on ingress 1
    start = cycle + 8;
    foreach (packets[i]) packets[i] = new_packet(flow, 256, 0);
    item = new(packets[0], start);
    item.pause_beat = 1;
    item.pause_cycles = pause;
    push_item(0, item);
    send(1, packets[0], start + 1);
    for (int i = 1; i < 3; i++) begin
      send(0, packets[i], start);
      send(1, packets[i], start + 1);
    end

    // Send other flows on ingress 2 and 3 through the pause
    for (int i = 0; i < (pause > 100 ? 8 : 2); i++) begin
      for (int p = 2; p < 4; p++) begin
        msf_packet packet = new_packet(9 + p, 256, 0);
        others.push_back(packet);
        send(p, packet, start + 40 + 100 * i);
      end
    end
    wait_idle();
    foreach (packets[i]) model.copies_either(packets[i]);

    // Exactly one copy of each packet is accepted
    for (int p = 0; p < 2; p++) begin
      apb_read(port_count_addr(p, CNT_ACCEPTED), value);
      accepted_now += int'(value);
      apb_read(port_count_addr(p, CNT_DUPLICATE), value);
      duplicates_now += int'(value);
    end
    note($sformatf("pause of %0d cycles after beat 0: %0d accepted and %0d duplicates on ingress 0 and 1", pause,
                   accepted_now - accepted_before, duplicates_now - duplicates_before));
    if (accepted_now - accepted_before != 3 || duplicates_now - duplicates_before != 3) begin
      fail($sformatf("pause of %0d cycles after beat 0: ingress 0 and 1 counted %0d accepted and %0d duplicates, expected 3 and 3",
                     pause, accepted_now - accepted_before, duplicates_now - duplicates_before));
    end
    foreach (packets[i]) if (!egress_seen(0, packets[i])) fail($sformatf("pause: %s never left egress 0", packets[i].describe()));
    check_sent(5);

    // The other ports' packets kept their latency
    foreach (others[i]) begin
      int port = 2 + i % 2;
      int latency;
      if (!egress_seen(port, others[i]) || !ingress_first.exists(others[i].tag)) begin
        fail($sformatf("pause: %s never left egress %0d", others[i].describe(), port));
        continue;
      end
      latency = int'(egress_cycle(port, others[i]) - ingress_first[others[i].tag]);
      if (latency > worst) worst = latency;
      if (latency > 30) fail($sformatf("pause: %s took %0d cycles from ingress %0d to egress, over 30", others[i].describe(),
                                       latency, port));
    end
    note($sformatf("pause of %0d cycles: other ports' largest latency %0d cycles", pause, worst));
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_DUPLICATE, CNT_LATE});
    check_flow_counters(flow);
    check_free_cells();
  endtask

  // Switching between flows
  int rap_a [$] = '{2, 14, 52, 93};
  int rap_b [$] = '{12, 27, 36, 72, 103};
  int rap_c [$] = '{40, 80};

  function automatic bit listed(int value, int values [$]);
    foreach (values[i]) if (values[i] == value) return 1;
    return 0;
  endfunction

  task automatic test_switching();
    int stream = 32;
    longint start;
    msf_packet b_wait;
    int delay;

    apb_write(ADDR_SWITCH_TIMEOUT, 300);
    map_stream(stream, 1);
    map_stream(1, 1);
    map_stream(17, 2);
    map_stream(49, 3);
    start = cycle + 40;

    // Send one 256-byte packet every 40 cycles on each flow
    for (int n = 0; n < 110; n++) begin
      msf_packet packet;
      packet = new_packet(1, 256, listed(n, rap_a));
      send(0, packet, start + 40 * n);
      packet = new_packet(2, 256, listed(n, rap_b) || n == 10);
      if (n == 10) begin
        packet.set(28, 8'h81);
        packet.note = "with a CSRC";
      end
      if (n == 27) b_wait = packet;
      send(1, packet, start + 40 * n + 13);
      packet = new_packet(3, 256, listed(n, rap_c));
      send(2, packet, start + 40 * n + 26);
    end

    // Switch at aligned RAPs, holding B's packets
    wait_until(start + 200);
    apb_write(switch_addr(stream), 2);
    check_switch(stream, "after the request to flow 2");
    wait_until(start + 800);
    check_switch(stream, "after the aligned switch");

    // Time out on B's RAP, then switch within the next wait
    wait_until(start + 880);
    apb_write(switch_addr(stream), 3);
    wait_until(start + 1420);
    check_switch(stream, "pending after the time-out");
    wait_until(start + 1780);
    check_switch(stream, "after the switch within the wait");
    if (ingress_first.exists(b_wait.tag) && egress_seen(2, b_wait)) begin
      delay = int'(egress_cycle(2, b_wait) - ingress_first[b_wait.tag]);
      note($sformatf("RAP of flow 2 waited %0d cycles for flow 3, SWITCH_TIMEOUT 300", delay));
      if (delay < 250 || delay > 450) fail($sformatf("RAP packet of the old flow left after %0d cycles, not after the 300-cycle time-out", delay));
    end else begin
      fail("RAP packet of flow 2 that should wait for the time-out was not seen");
    end

    // End the request at the hold limit
    apb_write(ADDR_HOLD_LIMIT, 6);
    wait_until(start + 1900);
    apb_write(switch_addr(stream), 1);
    wait_until(start + 2260);
    check_switch(stream, "after the hold limit");
    apb_write(ADDR_HOLD_LIMIT, 64);

    // Request the own flow, then another flow twice
    wait_until(start + 2440);
    apb_write(switch_addr(stream), 3);
    check_switch(stream, "after a request for the own flow");
    wait_until(start + 2680);
    apb_write(switch_addr(stream), 2);
    wait_until(start + 2900);
    apb_write(switch_addr(stream), 2);
    check_switch(stream, "after the repeated request");
    wait_until(start + 3400);
    check_switch(stream, "after the switch to flow 2");

    // Cancel a request that holds packets by requesting the own flow
    wait_until(start + 3480);
    apb_write(switch_addr(stream), 1);
    wait_until(start + 3800);
    check_switch(stream, "holding for flow 1");
    apb_write(switch_addr(stream), 2);
    check_switch(stream, "after cancelling by the own flow");

    wait_idle(400);
    check_switch(stream, "at the end");
    check_free_cells();
    check_sent(stream);
    check_sent(1);
    check_sent(17);
    check_sent(49);
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED});

    switching_all_streams();
    switching_deep_hold(9, 0, 34, 1);
    switching_deep_hold(32, 1, 44, 0);
    switching_deep_hold(33, 1, 47, 0, 1);
    for (int round = 0; round < 6; round++) switching_hold_while_waiting(round);
    switching_held_total();
    switching_held_head();
    switching_parked_releases();
    switching_short_timeouts();
  endtask

  // SWITCH_TIMEOUT of 0, 1 and 2 cycles. The old flow's RAP finds nothing
  // held, so the stream must play it after at most that wait and keep the
  // request pending. The new flow's RAP follows 30 or 300 cycles later and is
  // held, and the old flow's next RAP switches the stream.
  task automatic switching_short_timeouts();
    int stream = 40;
    int flows [2] = '{10, 11};
    int gaps [2] = '{30, 300};
    int read_after = 130;
    int playing = 0;

    map_stream(stream, flows[0]);
    send(0, new_packet(flows[0], 256, 0), cycle + 4);
    wait_idle();
    for (int timeout = 0; timeout < 3; timeout++) begin
      foreach (gaps[g]) begin
        int old_flow = flows[playing];
        int new_flow = flows[1 - playing];
        msf_packet old_rap;
        longint start;
        int delay;
        logic [31:0] expected;

        // Ask for the new flow under the short time-out
        apb_write(ADDR_SWITCH_TIMEOUT, timeout);
        apb_write(switch_addr(stream), new_flow);
        wait_until(cycle + 2 * WRITE_SLACK);

        // Send the old flow's RAP, then the new flow's RAP some cycles later
        start = cycle + 4;
        old_rap = new_packet(old_flow, 256, 1);
        send(0, old_rap, start);
        send(1, new_packet(new_flow, 256, 1), start + gaps[g]);
        wait_until(start + read_after);
        collect();
        if (ingress_first.exists(old_rap.tag) && egress_seen(2, old_rap)) begin
          delay = int'(egress_cycle(2, old_rap) - ingress_first[old_rap.tag]);
          note($sformatf("SWITCH_TIMEOUT %0d, new flow's RAP %0d cycles later: old flow's RAP left after %0d cycles", timeout, gaps[g], delay));
          if (delay > 100) fail($sformatf("SWITCH_TIMEOUT %0d: RAP of the old flow left after %0d cycles, more than 100", timeout, delay));
        end else begin
          fail($sformatf("SWITCH_TIMEOUT %0d, new flow's RAP %0d cycles later: RAP of flow %0d not sent within 100 cycles", timeout,
                         gaps[g], old_flow));
        end

        // Read the request as still pending, holding once the new RAP is in
        expected = 32'h8000_0100 | (32'(old_flow) << 16) | 32'(new_flow);
        if (gaps[g] < read_after) expected[9] = 1;
        apb_expect(switch_addr(stream), expected, 32'h807F_037F, $sformatf("SWITCH[%0d] after the old flow's RAP under SWITCH_TIMEOUT %0d", stream,
                                                                           timeout));

        // Switch at the old flow's next RAP
        wait_until(start + gaps[g] + 100);
        check_switch(stream, $sformatf("with the new flow's RAP held under SWITCH_TIMEOUT %0d", timeout));
        send(0, new_packet(old_flow, 256, 1), cycle + 4);
        wait_idle();
        check_switch(stream, $sformatf("after the switch under SWITCH_TIMEOUT %0d", timeout));
        check_sent(stream);
        playing = 1 - playing;
      end
    end
    apb_write(stream_map_addr(stream), 0);
    apb_write(ADDR_SWITCH_TIMEOUT, 300);
    check_free_cells();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM});
    note("short switch time-outs done");
  endtask

  // A stream switching to flow 29 must take flow 29's next RAP as its held
  // head while a stream on a stopped port still holds flow 29's last packet,
  // and play the held packets after the switch.
  task automatic switching_held_head();
    int switching = 32 + 13;
    int playing = 48 + 13;
    int old_flow = 28;
    int new_flow = 29;
    msf_packet held [3];
    msf_packet last;

    map_stream(switching, old_flow);
    map_stream(playing, new_flow);
    send(0, new_packet(old_flow, 256, 0), cycle + 4);
    send(1, new_packet(new_flow, 256, 0), cycle + 4);
    wait_idle();

    // Leave the last packet of flow 29 with the stopped stream
    set_ready(3, 0, 1);
    wait_until(cycle + 20);
    last = new_packet(new_flow, 1500, 0);
    send(1, last, cycle + 4);
    settle();

    // Hold three packets of flow 29 for the switching stream
    apb_write(switch_addr(switching), new_flow);
    foreach (held[i]) begin
      held[i] = new_packet(new_flow, 256, i == 0);
      send(1, held[i], cycle + 4);
    end
    settle();
    check_switch(switching, "holding behind a packet of a stopped stream");

    // Switch at the old flow's RAP, and play the held packets
    send(0, new_packet(old_flow, 256, 1), cycle + 4);
    wait_egress(2, held[2], 1000, "held head");
    check_switch(switching, "after the switch behind a stopped stream");
    set_ready(3, 100, 0);
    wait_idle();
    foreach (held[i]) if (!egress_seen(3, held[i])) fail($sformatf("held head: %s never left egress 3", held[i].describe()));
    check_sent(switching);
    check_sent(playing);
    check_free_cells();
    apb_write(stream_map_addr(switching), 0);
    apb_write(stream_map_addr(playing), 0);
    note("held head behind a stopped stream done");
  endtask

  // Three streams on stopped egress ports have a packet queued whose sender
  // pauses after its second cell. Rebinding the streams drops the packets
  // while their cells are still being written, so the cell manager sets the
  // three releases aside at once and resumes them when the senders go on.
  // The order of the writes changes each round, so that each stream's
  // release takes the third parking slot in some round.
  task automatic switching_parked_releases();
    for (int p = 0; p < 3; p++) begin
      map_stream(STREAMS_PER_PORT * p + 14, 5 + p);
      send(p, new_packet(5 + p, 256, 0), cycle + 4);
    end
    wait_idle();
    for (int round = 0; round < 6; round++) begin
      int order [3];
      msf_packet paused [3];
      longint start;
      for (int i = 0; i < 3; i++) order[i] = (round + i) % 3;
      if (round >= 3) begin
        int keep = order[0];
        order[0] = order[1];
        order[1] = keep;
      end

      // Fill the slots of the stopped ports with packets that cannot finish
      for (int p = 0; p < 3; p++) begin
        map_stream(STREAMS_PER_PORT * p + 14, 5 + p);
        set_ready(p, 0, 1);
      end
      start = cycle + 8;
      for (int p = 0; p < 3; p++) begin
        msf_tb_item item;
        send(p, new_packet(5 + p, 640, 0), start);
        for (int i = 0; i < 3; i++) send(p, new_packet(5 + p, 256, 0), start);
        paused[p] = new_packet(5 + p, 1024, 0);
        item = new(paused[p], start);
        item.pause_beat = 17 + 3 * round;
        item.pause_cycles = 900;
        push_item(p, item);
      end
      wait_until(start + 200);

      // Rebind the streams while the paused packets are queued
      foreach (order[i]) map_stream(STREAMS_PER_PORT * order[i] + 14, 8 + order[i]);
      for (int p = 0; p < 3; p++) set_ready(p, 100, 0);
      wait_idle(80, 4000);
      for (int p = 0; p < 3; p++) if (egress_seen(p, paused[p])) fail($sformatf("parked releases: %s was sent after its stream was rebound",
                                                                             paused[p].describe()));
      check_free_cells();
    end
    for (int p = 0; p < 3; p++) apb_write(stream_map_addr(STREAMS_PER_PORT * p + 14), 0);
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM});
    note("releases parked while their senders paused done");
  endtask

  // Send one packet of a held flow and let it settle
  task automatic send_held(int index, int flow, int length, bit rap);
    send(index, new_packet(flow, length, rap), cycle + 4);
    wait_until(cycle + 8);
    while (source_busy(index) || in_open[index]) @(posedge clk);
    wait_until(cycle + 40);
  endtask

  // Read FREE_CELLS once the released cells have had time to return
  task automatic check_held(string what);
    logic [31:0] free;
    wait_until(cycle + 200);
    collect();
    apb_read(ADDR_FREE_CELLS, free);
    note($sformatf("%s: %0d cells held in all, FREE_CELLS %0d", what, model.held_total(), free));
    if (free != CELLS - model.held_total()) fail($sformatf("FREE_CELLS reads %0d %s, expected %0d", free, what,
                                                            CELLS - model.held_total()));
  endtask

  // Four streams, one on each egress port, hold packets of their new flows
  // while the old flows send no RAP. Each holds 47 cells, which brings the
  // total to exactly the 188-cell bound and leaves each port one cell of its
  // share for the old flow's one-cell RAP. HOLD_LIMIT is 48, so a one-cell
  // packet more passes only the total.
  task automatic switching_held_total();
    int streams [4];
    int old_flows [4];
    int new_flows [4];

    apb_write(ADDR_HOLD_LIMIT, 48);
    for (int i = 0; i < 4; i++) begin
      streams[i] = STREAMS_PER_PORT * i + 12;
      old_flows[i] = 20 + i;
      new_flows[i] = 24 + i;
      map_stream(streams[i], old_flows[i]);
    end

    // Start every stream on its old flow
    for (int i = 0; i < 4; i++) send(i, new_packet(old_flows[i], 256, 0), cycle + 4);
    wait_idle();
    for (int i = 0; i < 4; i++) apb_write(switch_addr(streams[i]), new_flows[i]);
    for (int i = 0; i < 4; i++) check_switch(streams[i], "after the request");

    // Hold three 12-cell packets and one of 11 cells on every stream
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) send_held(i, new_flows[i], round == 3 ? 1408 : 1500, round == 0);
    end
    check_held("at the bound");
    for (int i = 0; i < 4; i++) check_switch(streams[i], "holding at the 188-cell bound");

    // Pass the bound with a one-cell packet, which ends its own request
    send_held(0, new_flows[0], 100, 0);
    check_held("after passing the bound");
    for (int i = 0; i < 4; i++) check_switch(streams[i], "after a held packet passed the bound");

    // Lower HOLD_LIMIT below the holds, and pass it on one stream
    apb_write(ADDR_HOLD_LIMIT, 47);
    send_held(1, new_flows[1], 100, 0);
    check_held("after passing HOLD_LIMIT");
    for (int i = 0; i < 4; i++) check_switch(streams[i], "after passing HOLD_LIMIT");

    // Send a one-cell RAP on every old flow, so that the two holding streams switch
    for (int i = 0; i < 4; i++) send(i, new_packet(old_flows[i], 100, 1), cycle + 4);
    wait_idle(400);
    for (int i = 0; i < 4; i++) begin
      check_switch(streams[i], "after the old flows' RAPs");
      check_sent(streams[i]);
    end
    apb_write(ADDR_HOLD_LIMIT, 64);
    check_free_cells();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM});
    for (int i = 0; i < 4; i++) check_flow_counters(new_flows[i]);
  endtask

  // Old and new flow of stream 32 x half + index, in the all-streams phase.
  // Every old flow is read by two streams on two ports, and every new flow is
  // asked for by two streams that come from different old flows.
  function automatic int old_flow_of(int index);
    return index % 16;
  endfunction

  function automatic int new_flow_of(int index);
    return 16 + (index < 16 ? index : (index - 16 + 5) % 16);
  endfunction

  // New flows whose held packets pass HOLD_LIMIT
  function automatic bit aborts_at_limit(int flow);
    return (flow - 16) % 4 == 3;
  endfunction

  // FREE_CELLS while only held packets are stored, each counted once
  task automatic check_held_once(int half, string what);
    logic [31:0] free;
    int held = 0;
    for (int flow = 16; flow < 32; flow++) begin
      int cells = 0;
      for (int index = 0; index < 32; index++) begin
        msf_stream stream = model.streams[32 * half + index];
        if (stream.sw_holding && stream.sw_flow == flow && stream.sw_held_cells > cells) cells = stream.sw_held_cells;
      end
      held += cells;
    end
    apb_read(ADDR_FREE_CELLS, free);
    note($sformatf("all streams, half %0d %s: %0d cells held, FREE_CELLS %0d", half, what, held, free));
    if (free != CELLS - held) fail($sformatf("FREE_CELLS reads %0d %s, expected %0d", free, what, CELLS - held));
  endtask

  task automatic check_half(int half, string what);
    for (int index = 0; index < 32; index++) check_switch(32 * half + index, what);
  endtask

  // Send one one-cell packet on every old or new flow, each on its own port.
  // Each egress port gets four packets every 32 cycles, which it sends in 28,
  // because held cells count in its share. With 32 cells held on a port,
  // a longer queue would take it past its 48 cells, and the old flows' RAPs
  // would be left out of the streams that wait for them.
  task automatic send_flows(int first, bit rap, int length = 100);
    longint start = cycle + 4;
    for (int flow = first; flow < first + 16; flow++) send(flow % 4, new_packet(flow, length, rap), start + 32 * ((flow - first) / 4));
  endtask

  // Every stream is bound, switched and switched back, half of the streams
  // at a time so that the held cells stay below the 188-cell total
  task automatic switching_all_streams();
    apb_write(ADDR_SWITCH_TIMEOUT, 30000);
    for (int half = 0; half < 2; half++) begin
      int remapped [2] = '{4, 20};
      note($sformatf("all streams: streams %0d to %0d", 32 * half, 32 * half + 31));

      // Bind two streams to each old flow and play one packet on each
      for (int index = 0; index < 32; index++) map_stream(32 * half + index, old_flow_of(index));
      send_flows(0, 0);
      wait_idle();

      // Hold two packets of the new flow on every stream, up to HOLD_LIMIT
      apb_write(ADDR_HOLD_LIMIT, 2);
      for (int index = 0; index < 32; index++) apb_write(switch_addr(32 * half + index), new_flow_of(index));
      send_flows(16, 1);
      send_flows(16, 0);
      settle();
      check_half(half, "holding exactly HOLD_LIMIT cells");
      check_held_once(half, "at HOLD_LIMIT");

      // Rebind two holding streams to their own flow, which cancels the switch
      foreach (remapped[i]) map_stream(32 * half + remapped[i], old_flow_of(remapped[i]));

      // Pass HOLD_LIMIT on a quarter of the new flows
      for (int flow = 16; flow < 32; flow++) begin
        if (aborts_at_limit(flow)) send(flow % 4, new_packet(flow, 100, 0), cycle + 4);
      end
      settle();
      check_half(half, "after a quarter passed HOLD_LIMIT");
      check_held_once(half, "after the aborts");

      // A plain packet and then a RAP on every old flow switch the holding streams
      send_flows(0, 0);
      send_flows(0, 1);
      wait_idle();
      check_half(half, "after the old flows' RAPs");
      check_free_cells();

      // Ask every stream for the other flow, and let the old flows' RAPs come first
      apb_write(ADDR_HOLD_LIMIT, 64);
      for (int index = 0; index < 32; index++) begin
        int stream = 32 * half + index;
        int flow = model.streams[stream].flow == old_flow_of(index) ? new_flow_of(index) : old_flow_of(index);
        apb_write(switch_addr(stream), flow);
      end
      send_flows(0, 0);
      send_flows(0, 1);
      settle();
      check_half(half, "with the old flows' RAPs held or waiting");

      // The new flows' RAPs switch every stream
      send_flows(16, 0);
      send_flows(16, 1);
      wait_idle();
      check_half(half, "after switching back");
      for (int index = 0; index < 32; index++) check_sent(32 * half + index);
      check_free_cells();
    end
    apb_write(ADDR_SWITCH_TIMEOUT, 300);
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM});
    for (int flow = 0; flow < 32; flow++) check_flow_counters(flow);

    // Disable every stream for the phases that follow
    for (int stream = 0; stream < STREAMS; stream++) apb_write(stream_map_addr(stream), 0);
  endtask

  // Many one-cell packets held on one stream. With a rebind, the stream map
  // write cancels the request, and a new request must then hold and play only
  // its own packets. Without one, the old flow's RAP switches to all of them.
  task automatic switching_deep_hold(int stream, int port, int held, bit rebind, bit lone_rap = 0);
    int old_flow = 2 * port;
    int new_flow = 16 + 2 * port;

    map_stream(stream, old_flow);
    send(port, new_packet(old_flow, 256, 0), cycle + 4);
    wait_idle();

    // Hold the one-cell packets
    apb_write(ADDR_HOLD_LIMIT, 100);
    apb_write(switch_addr(stream), new_flow);
    send(2 + port, new_packet(new_flow, 100, 1), cycle + 4);
    for (int i = 1; i < held; i++) send(2 + port, new_packet(new_flow, 100, 0), cycle + 4);
    settle();
    check_switch(stream, $sformatf("holding %0d packets", held));
    check_held($sformatf("with %0d packets held on stream %0d", held, stream));

    // Rebind the stream while it holds them
    if (rebind) begin
      map_stream(stream, old_flow);
      check_switch(stream, "after the stream map write");
      wait_until(cycle + 200);
      check_free_cells();

      // Hold two packets for a new request
      apb_write(switch_addr(stream), new_flow);
      send(2 + port, new_packet(new_flow, 256, 1), cycle + 4);
      send(2 + port, new_packet(new_flow, 256, 0), cycle + 4);
      settle();
      check_switch(stream, "holding two packets after the rebind");
    end

    // Switch at the old flow's RAP, then follow the new flow
    // A lone one-cell RAP fills the port's share exactly, with 47 held.
    if (lone_rap) begin
      send(port, new_packet(old_flow, 100, 1), cycle + 4);
    end else begin
      send(port, new_packet(old_flow, 256, 0), cycle + 4);
      send(port, new_packet(old_flow, 256, 1), cycle + 4);
    end
    wait_idle();
    for (int i = 0; i < 3; i++) send(2 + port, new_packet(new_flow, 256, 0), cycle + 4);
    wait_idle();
    check_switch(stream, "after the switch");
    check_sent(stream);
    check_free_cells();
    apb_write(stream_map_addr(stream), 0);
    apb_write(ADDR_HOLD_LIMIT, 64);
    note($sformatf("%0d held packets on stream %0d done", held, stream));
  endtask

  // Stream 52 holds 17 one-cell packets while stream 53 waits for its new
  // flow's RAP. The waiting stream keeps the stream table clocked in every
  // cycle, and the old flow's RAP comes one cycle later in each round, so the
  // switch falls on cycles of both parities.
  task automatic switching_hold_while_waiting(int round);
    int stream = 52;
    int helper = 53;
    longint start;

    map_stream(stream, 4);
    map_stream(helper, 6);
    send(0, new_packet(4, 256, 0), cycle + 4);
    send(1, new_packet(6, 256, 0), cycle + 4);
    wait_idle();

    // Leave stream 53 waiting at its old flow's RAP
    apb_write(ADDR_HOLD_LIMIT, 100);
    apb_write(ADDR_SWITCH_TIMEOUT, 30000);
    apb_write(switch_addr(helper), 22);
    send(1, new_packet(6, 256, 1), cycle + 4);

    // Hold the new flow's packets on stream 52
    apb_write(switch_addr(stream), 20);
    send(2, new_packet(20, 100, 1), cycle + 4);
    for (int i = 1; i < 17; i++) send(2, new_packet(20, 100, 0), cycle + 4);
    settle();
    check_switch(helper, "waiting for the new flow's RAP");
    check_switch(stream, "holding 17 packets beside a waiting stream");

    // Switch stream 52 at its old flow's RAP
    start = cycle + 8 - cycle % 8;
    send(0, new_packet(4, 256, 1), start + round);
    settle();
    wait_until(cycle + 400);
    collect();
    check_switch(stream, "after the switch beside a waiting stream");
    check_sent(stream);

    // Let stream 53 switch too
    send(3, new_packet(22, 256, 1), cycle + 4);
    wait_idle();
    check_switch(helper, "after its own switch");
    check_sent(helper);
    check_free_cells();
    apb_write(stream_map_addr(stream), 0);
    apb_write(stream_map_addr(helper), 0);
    apb_write(ADDR_HOLD_LIMIT, 64);
    apb_write(ADDR_SWITCH_TIMEOUT, 300);
    note($sformatf("hold beside a waiting stream, round %0d done", round));
  endtask

  // Errors, back-pressure and a full buffer
  task automatic test_errors();
    longint start;
    longint stall_start [4];
    logic [31:0] free;
    int admitted = 0;
    int offered = 0;

    for (int p = 0; p < 4; p++) begin
      map_stream(STREAMS_PER_PORT * p + 2, 1 + p);
      map_stream(STREAMS_PER_PORT * p + 3, 5 + p);
      set_ready(p, 75, 0);
    end
    start = cycle + 16;

    // Mix good and bad packets with TVALID gaps and egress back-pressure
    for (int p = 0; p < 4; p++) begin
      longint when = start;
      msf_packet bad [$];
      msf_packet packet;
      packet = new_packet(5 + p, 300, 0);
      packet.set(0, 8'h46);
      packet.ipv4_checksum();
      packet.note = "IPv4 header with options";
      bad.push_back(packet);
      packet = new_packet(5 + p, 300, 0);
      packet.set(9, 8'd6);
      packet.ipv4_checksum();
      packet.note = "TCP";
      bad.push_back(packet);
      packet = new_packet(5 + p, 300, 0);
      packet.set(28, 8'h40);
      packet.note = "RTP version 1";
      bad.push_back(packet);
      bad.push_back(new_packet(5 + p, 16, 0));
      bad.push_back(new_packet(5 + p, 40, 0));
      bad.push_back(new_packet(5 + p, 48, 0));
      bad.push_back(new_packet(num_flows, 300, 0));
      bad.push_back(new_packet(127, 400, 0));
      bad.push_back(new_packet(5 + p, 49, 1));
      bad.push_back(new_packet(1 + p, 1537, 0));
      bad.push_back(new_packet(1 + p, 2000, 1));
      for (int i = 0; i < 28; i++) begin
        if (rng.chance(40) && bad.size() != 0) begin
          int pick = rng.range(0, bad.size() - 1);
          packet = bad[pick];
          bad.delete(pick);
        end else begin
          packet = new_packet(1 + p, rng.range(256, 1500), 0);
        end
        send(p, packet, when, 20);
        when += packet.beats() + packet.beats() / 2 + 2;
      end
      foreach (bad[i]) begin
        send(p, bad[i], when, 20);
        when += bad[i].beats() + bad[i].beats() / 2 + 2;
      end
    end
    wait_idle();
    note("malformed, short, oversize and bad-flow packets done");

    // Fill the buffer with the egress ports stopped. The ports start 31
    // cycles apart, so that a start can meet the reservations of open packets
    // once the egress shares are full.
    for (int p = 0; p < 4; p++) set_ready(p, 0, 1);
    wait_until(cycle + 20);
    collect();
    model.admission_doubt = 1;
    for (int p = 0; p < 4; p++) stall_start[p] = inner_stalls[p];
    start = cycle + 4;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        send(p, new_packet(1 + p, 1500, 0), start + 31 * p);
        offered++;
      end
    end
    forever begin
      bit busy = 0;
      @(posedge clk);
      for (int p = 0; p < 4; p++) if (source_busy(p) || in_open[p]) busy = 1;
      if (!busy || cycle - start > 6000) break;
    end
    wait_until(cycle + 20);
    collect();
    model.admission_doubt = 0;
    apb_read(ADDR_FREE_CELLS, free);
    note($sformatf("FREE_CELLS %0d with the egress ports stopped", free));

    // An admitted packet never waits for a cell, so a gap-free one never stalls after beat 0
    for (int p = 0; p < 4; p++) begin
      if (inner_stalls[p] != stall_start[p]) fail($sformatf("full buffer: ingress %0d held TREADY low for %0d cycles inside gap-free packets",
                                                            p, inner_stalls[p] - stall_start[p]));
    end
    if (free > CELLS - PORTS * EGRESS_SHARE) fail($sformatf("FREE_CELLS %0d with the buffer offered 384 cells and no reader", free));
    for (int p = 0; p < 4; p++) set_ready(p, 100, 0);
    wait_idle();
    foreach (model.sends[i]) if (model.sends[i].optional && model.sends[i].delivered) admitted++;
    model.check_delivery();
    model.settle_admission();
    note($sformatf("full buffer: %0d of %0d packets of 12 cells admitted", admitted, offered));
    if (admitted < 16) fail($sformatf("only %0d packets of 12 cells were admitted into 256 free cells", admitted));
    if (admitted == offered) fail("no packet was dropped at admission with the buffer full");

    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_DUPLICATE, CNT_LATE, CNT_BAD_FLOW, CNT_NO_STREAM,
                              CNT_MALFORMED, CNT_SHORT, CNT_OVERSIZE, CNT_ADMIT_DROP});
    for (int f = 1; f <= 8; f++) check_flow_counters(f);
    check_free_cells();

    admission_edge();

    short_wait();
  endtask

  // Stop the egress ports, so that no cell leaves and admission is exact
  task automatic admission_stop();
    for (int p = 0; p < 4; p++) set_ready(p, 0, 1);
    wait_until(cycle + 20);
    collect();
    model.admission_exact = 1;
    model.reserved_cells = 0;
  endtask

  // Wait until no packet is open, then compare FREE_CELLS with the unreserved
  // cells. A packet left open on one port holds the rest of its 12-cell
  // reservation, which FREE_CELLS still counts.
  task automatic admission_settle(string what, int expected, int open_port = -1);
    logic [31:0] free;
    int held = open_port < 0 ? 0 : MAX_CELLS - 1;
    for (int p = 0; p < 4; p++) while (p != open_port && (source_busy(p) || in_open[p])) @(posedge clk);
    wait_until(cycle + 40);
    collect();
    if (model.unreserved_cells() != expected) begin
      fail($sformatf("bench: %s leaves %0d cells unreserved in the model, planned %0d", what, model.unreserved_cells(),
                     expected));
    end
    apb_read(ADDR_FREE_CELLS, free);
    note($sformatf("admission, %s: %0d cells unreserved, FREE_CELLS %0d", what, expected, free));
    if (free != expected + held) fail($sformatf("FREE_CELLS reads %0d %s, expected %0d", free, what, expected + held));
  endtask

  // Fill 47 cells for each egress port, within its share, so that 68 are left
  task automatic admission_fill();
    longint start = cycle + 8;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) send(p, new_packet(1 + p, 1500, 0), start);
      send(p, new_packet(1 + p, 1408, 0), start);
    end
    admission_settle("after the fill", CELLS - PORTS * (EGRESS_SHARE - 1));
  endtask

  // Leave a one-cell packet open on ingress 0, paused after beat 3. Its
  // reservation takes the unreserved cells down to the admission floor.
  task automatic admission_open(output msf_packet opener);
    msf_tb_item item;
    opener = new_packet(1, 100, 0);
    item = new(opener, cycle + 4);
    item.pause_beat = 4;
    item.pause_cycles = 600;
    push_item(0, item);
    wait_until(cycle + 60);
    collect();
    model.reserved_cells += MAX_CELLS - 1;
    admission_settle("with a packet open on ingress 0", ADMIT_CELLS, 0);
  endtask

  // Let the open packet end, which returns the rest of its reservation
  task automatic admission_close();
    while (source_busy(0) || in_open[0]) @(posedge clk);
    model.reserved_cells -= MAX_CELLS - 1;
  endtask

  // Run the egress ports again, and every admitted packet must leave whole
  task automatic admission_drain(msf_packet admitted [$], int ports [$]);
    model.admission_exact = 0;
    for (int p = 0; p < 4; p++) set_ready(p, 100, 0);
    wait_idle();
    foreach (admitted[i]) begin
      if (!egress_seen(ports[i], admitted[i])) fail($sformatf("admission: %s never left egress %0d",
                                                              admitted[i].describe(), ports[i]));
    end
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_ADMIT_DROP, CNT_SHORT, CNT_MALFORMED, CNT_OVERSIZE});
    for (int f = 1; f <= 4; f++) check_flow_counters(f);
    check_free_cells();
  endtask

  // Admission at its floor of 56 unreserved cells, with the egress ports
  // stopped. Flow 1 + p is read on egress p. The stored cells stay within
  // the egress shares, so a packet left open on ingress 0 brings the
  // unreserved cells down to the floor.
  task automatic admission_edge();
    msf_packet opener;
    msf_packet lone [2];
    msf_packet together [$];
    msf_packet extra [2];
    longint start;
    longint arrival [3];
    int drops_before [4];

    // Admit a lone 1-cell packet at 56
    admission_stop();
    admission_fill();
    admission_open(opener);
    for (int p = 0; p < 4; p++) drops_before[p] = model.port_count[p][CNT_ADMIT_DROP];
    lone[0] = new_packet(2, 49, 0);
    send(1, lone[0], cycle + 4);
    admission_settle("after a lone packet at the floor", ADMIT_CELLS - 1, 0);

    // Drop a lone packet at 55
    lone[1] = new_packet(3, 256, 0);
    send(2, lone[1], cycle + 4);
    admission_settle("after a lone packet one cell below the floor", ADMIT_CELLS - 1, 0);
    if (model.port_count[1][CNT_ADMIT_DROP] != drops_before[1] || model.port_count[2][CNT_ADMIT_DROP] != drops_before[2] + 1) begin
      fail("bench: the model did not admit the packet at the floor and drop the one below it");
    end
    admission_close();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_ADMIT_DROP});
    admission_drain('{opener, lone[0]}, '{0, 1});
    note("admission: lone packets done");

    // Start three one-cell packets together at 56, which the rule sizes for four
    admission_stop();
    admission_fill();
    admission_open(opener);
    start = cycle + 4;
    for (int p = 1; p < 4; p++) begin
      together.push_back(new_packet(1 + p, 100, 0));
      send(p, together[p - 1], start);
    end
    admission_settle("after three packets started together at the floor", ADMIT_CELLS - 3, 0);
    foreach (together[i]) arrival[i] = ingress_first.exists(together[i].tag) ? ingress_first[together[i].tag] : -1;
    note($sformatf("admission: three packets started in cycles %0d %0d %0d", arrival[0], arrival[1], arrival[2]));
    if (arrival[0] < 0 || arrival[1] != arrival[0] || arrival[2] != arrival[0]) begin
      fail("admission: the three packets at the floor did not start in one cycle");
    end

    // Drop two packets together with 53 cells left
    start = cycle + 4;
    extra[0] = new_packet(3, 256, 0);
    extra[1] = new_packet(4, 256, 0);
    send(2, extra[0], start);
    send(3, extra[1], start);
    admission_settle("after two packets started together below the floor", ADMIT_CELLS - 3, 0);
    admission_close();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_ADMIT_DROP});
    together.push_back(opener);
    admission_drain(together, '{1, 2, 3, 0});
    note("admission: three packets together done");
  endtask

  // Stalls on the first beats of a packet after SHORT packets
  // Each run of SHORT packets on an idle port goes gap-free into a 20-beat
  // packet of a read flow, at a slot phase that moves with the run's length.
  task automatic short_wait();
    int limit = 12;
    int worst_total [2] = '{0, 0};
    int worst_beat [3] = '{0, 0, 0};
    int worst_waits [2][3];
    string worst_case [2] = '{"none", "none"};
    string scope [2] = '{"one port", "four ports"};
    bit length_seen [49];
    msf_packet delivered [$];
    int delivered_port [$];

    foreach (length_seen[i]) length_seen[i] = 0;
    for (int together = 0; together < 2; together++) begin
      for (int count = 1; count <= 12; count++) begin
        for (int beats = 0; beats <= 3; beats++) begin
          int ports [$];
          int waits [4][3];
          int phase = (count + 3 * beats) % 8;
          string text = "";
          string run = beats == 0 ? $sformatf("%0d SHORT packets of 1 to 48 bytes", count)
                                  : $sformatf("%0d SHORT packets of %0d beats", count, beats);

          // Run the case and keep the worst port
          if (together) ports = '{0, 1, 2, 3};
          else ports = '{(count + beats) % 4};
          short_wait_run(ports, count, beats, phase, waits, length_seen, delivered, delivered_port);
          foreach (ports[i]) begin
            int p = ports[i];
            int total = waits[p][0] + waits[p][1] + waits[p][2];
            text = {text, $sformatf(" %0d/%0d/%0d", waits[p][0], waits[p][1], waits[p][2])};
            for (int b = 0; b < 3; b++) if (waits[p][b] > worst_beat[b]) worst_beat[b] = waits[p][b];
            if (total > worst_total[together]) begin
              worst_total[together] = total;
              worst_waits[together] = waits[p];
              worst_case[together] = $sformatf("%s on ingress %0d at slot phase %0d", run, p, phase);
            end
          end
          note($sformatf("%s on %s, phase %0d: waits on beats 0/1/2 of the 20-beat packet%s", run,
                         together ? "every ingress" : $sformatf("ingress %0d", ports[0]), phase, text));
        end
      end
      note($sformatf("SHORT runs on %s: worst %0d cycles (%0d/%0d/%0d) after %s", scope[together], worst_total[together],
                     worst_waits[together][0], worst_waits[together][1], worst_waits[together][2], worst_case[together]));

      // Check that the dropped packets gave back their cells
      wait_idle();
      check_free_cells();
    end

    // Check the lengths, the outcomes and the delivery
    for (int length = 1; length <= 3 * BEAT_BYTES; length++) begin
      if (!length_seen[length]) fail($sformatf("bench: no SHORT packet of %0d bytes was sent", length));
    end
    foreach (delivered[i]) begin
      if (!egress_seen(delivered_port[i], delivered[i])) begin
        fail($sformatf("SHORT runs: %s never left egress %0d", delivered[i].describe(), delivered_port[i]));
      end
    end
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_SHORT, CNT_MALFORMED, CNT_ADMIT_DROP});
    for (int f = 1; f <= 4; f++) check_flow_counters(f);

    $display("FIGURE short_wait_cycles %0d", worst_total[0] > worst_total[1] ? worst_total[0] : worst_total[1]);
    $display("FIGURE short_wait_one_port_cycles %0d", worst_total[0]);
    $display("FIGURE short_wait_four_ports_cycles %0d", worst_total[1]);
    for (int b = 0; b < 3; b++) $display("FIGURE short_wait_beat%0d_cycles %0d", b, worst_beat[b]);
    for (int together = 0; together < 2; together++) begin
      if (worst_total[together] > limit) begin
        fail($sformatf("SHORT runs on %s: %0d cycles of TREADY low on beats 0 to 2, more than %0d", scope[together],
                       worst_total[together], limit));
      end
    end
  endtask

  // One run of SHORT packets and the 20-beat packet on each given port, with
  // the cycles of TVALID high and TREADY low on that packet's beats 0, 1 and 2
  task automatic short_wait_run(int ports [$], int count, int beats, int phase, output int waits [4][3],
                                inout bit length_seen [49], inout msf_packet delivered [$], inout int delivered_port [$]);
    msf_packet long_packets [4];
    int ended [4];
    int taken [4];
    longint start = cycle + 4;

    // Queue the packets
    while ((start - release_cycle) % 8 != phase) start++;
    foreach (ports[i]) begin
      int p = ports[i];
      for (int k = 0; k < count; k++) begin
        int length = beats == 0 ? rng.range(1, 3 * BEAT_BYTES)
                                : BEAT_BYTES * (beats - 1) + 1 + (k + count + 5 * p) % BEAT_BYTES;
        length_seen[length] = 1;
        send(p, new_packet(5 + p, length, 0), start);
      end
      long_packets[p] = new_packet(1 + p, 20 * BEAT_BYTES, 0);
      send(p, long_packets[p], start);
      delivered.push_back(long_packets[p]);
      delivered_port.push_back(p);
      ended[p] = 0;
      taken[p] = 0;
      waits[p] = '{0, 0, 0};
    end

    // Count the stalls, sampled between clock edges
    forever begin
      bit done = 1;
      @(negedge clk);
      foreach (ports[i]) begin
        int p = ports[i];
        if (ended[p] < count || taken[p] < 3) done = 0;
        if (ended[p] == count && taken[p] < 3 && s_tvalid[p] && !s_tready[p]) waits[p][taken[p]]++;
        if (s_tvalid[p] && s_tready[p]) begin
          if (s_tlast[p]) ended[p]++;
          else if (ended[p] == count) taken[p]++;
        end
      end
      if (done) break;
      if (cycle - start > 400) begin
        fail($sformatf("SHORT runs: the 20-beat packets after %0d SHORT packets did not pass beat 2", count));
        break;
      end
    end

    // Let the ports and the merge settle, then check the decisions
    for (int p = 0; p < 4; p++) while (source_busy(p) || in_open[p]) @(posedge clk);
    wait_until(cycle + 40);
    collect();
    foreach (ports[i]) begin
      int p = ports[i];
      int outcome = -1;
      foreach (model.sends[j]) if (model.sends[j].packet == long_packets[p]) outcome = model.sends[j].outcome;
      if (outcome != CNT_ACCEPTED) begin
        fail($sformatf("SHORT runs: %s on ingress %0d was %s, not accepted", long_packets[p].describe(), p,
                       outcome < 0 ? "never started" : counter_name(outcome)));
      end
    end
  endtask

  // Egress share
  // Packets after a cycle, of one ingress or for one egress port, that the
  // merge accepted and that no port, or the given port, sent
  function automatic int merge_accepted_since(int ingress, longint from);
    int total = 0;
    foreach (model.sends[i]) begin
      if (model.sends[i].port == ingress && model.sends[i].cycle >= from && model.sends[i].outcome == CNT_ACCEPTED) total++;
    end
    return total;
  endfunction

  function automatic int left_out_by_ingress(int ingress, longint from);
    int total = 0;
    foreach (model.sends[i]) begin
      msf_send send = model.sends[i];
      if (send.port == ingress && send.cycle >= from && send.outcome == CNT_ACCEPTED && (send.readers & send.delivered_on) == 0) total++;
    end
    return total;
  endfunction

  function automatic int left_out_by_port(int port, longint from);
    int total = 0;
    foreach (model.sends[i]) begin
      msf_send send = model.sends[i];
      if (send.cycle >= from && send.outcome == CNT_ACCEPTED && send.readers[port] && !send.delivered_on[port]) total++;
    end
    return total;
  endfunction

  // Read every counter of every ingress and the egress drop counters
  task automatic read_share_counters(output int counts [4][PORT_COUNTERS], output int drops [4]);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        apb_read(port_count_addr(p, c), value);
        counts[p][c] = int'(value);
      end
      apb_read(egress_drop_addr(p), value);
      drops[p] = int'(value);
    end
  endtask

  // After the block drains, compare the counters with what was sent
  task automatic check_share_drained(string what, longint from, int counts_before [4][PORT_COUNTERS], int drops_before [4],
                                     bit expect_drops);
    int counts [4][PORT_COUNTERS];
    int drops [4];

    check_free_cells();
    for (int p = 0; p < 4; p++) apb_expect(egress_cells_addr(p), 0, 32'hFFFF_FFFF, $sformatf("EGRESS_CELLS[%0d] %s", p, what));
    read_share_counters(counts, drops);
    for (int p = 0; p < 4; p++) begin
      int outcomes = 0;
      int left_out = left_out_by_port(p, from);
      int full = left_out_by_ingress(p, from);
      int merged = merge_accepted_since(p, from);
      for (int c = CNT_ACCEPTED; c < PORT_COUNTERS; c++) if (c != CNT_OVERSIZE) outcomes += counts[p][c];
      note($sformatf("%s: egress %0d left out %0d packets, EGRESS_DROP counted %0d; ingress %0d EGRESS_FULL %0d of %0d",
                     what, p, left_out, drops[p] - drops_before[p], p, counts[p][CNT_EGRESS_FULL] - counts_before[p][CNT_EGRESS_FULL],
                     merged));
      if (counts[p][CNT_RX] != outcomes) fail($sformatf("%s: ingress %0d RX %0d, but its outcome counters add up to %0d", what, p,
                                                        counts[p][CNT_RX], outcomes));
      if (drops[p] - drops_before[p] != left_out) fail($sformatf("%s: EGRESS_DROP[%0d] counted %0d, but the port left out %0d packets",
                                                                 what, p, drops[p] - drops_before[p], left_out));
      if (counts[p][CNT_EGRESS_FULL] - counts_before[p][CNT_EGRESS_FULL] != full) begin
        fail($sformatf("%s: ingress %0d counted %0d EGRESS_FULL, but %0d of its accepted packets left no egress port", what, p,
                       counts[p][CNT_EGRESS_FULL] - counts_before[p][CNT_EGRESS_FULL], full));
      end
      if (counts[p][CNT_ACCEPTED] - counts_before[p][CNT_ACCEPTED] != merged - full) begin
        fail($sformatf("%s: ingress %0d counted %0d ACCEPTED, expected %0d", what, p,
                       counts[p][CNT_ACCEPTED] - counts_before[p][CNT_ACCEPTED], merged - full));
      end
    end
    if (expect_drops && drops[0] == drops_before[0]) fail($sformatf("%s: egress 0 was offered twice its rate and left nothing out", what));
    for (int p = 2; p < 4; p++) begin
      if (model.share_doubt_packets[p] != 0) fail($sformatf("bench: %s came near the share of egress %0d", what, p));
    end
  endtask

  // Read a port's queued cells, which never pass the share
  task automatic read_egress_cells(int port, string what, output int cells);
    logic [31:0] value;
    apb_read(egress_cells_addr(port), value);
    cells = int'(value);
    if (cells > EGRESS_SHARE) fail($sformatf("%s: EGRESS_CELLS[%0d] reads %0d, above the share of %0d", what, port, cells,
                                             EGRESS_SHARE));
  endtask

  // Keep egress 0 offered twice its rate while ingress 3 sends single
  // packets of another flow to a third stream of the port. Each must leave
  // within the limit or be one that the full share may leave out.
  task automatic share_sparse_stream(int stream, int flow);
    int counts_before [4][PORT_COUNTERS];
    int drops_before [4];
    msf_packet sparse [$];
    string latencies = "";
    longint start;
    int sent = 0;
    int left_out = 0;
    int worst = 0;
    real line = 128.0 / period_ns;
    int overload_packets = 256;
    int sparse_packets = 7;

    // A sparse packet with a place in the order waits for at most 15 places
    // ahead of it and a counted packet between each two, 31 packets of 16
    // beats or about 500 cycles. The limit leaves as much again for the
    // reads in flight and the latency.
    int limit = 1000;

    map_stream(stream, flow);
    read_share_counters(counts_before, drops_before);
    start = cycle + 16;

    // The order fills by one packet every 16 cycles, so the first sparse
    // packet, 200 cycles in, still gets a place. The others are 403 cycles
    // apart, each at another phase of the 16-cycle period. The overload
    // outlasts the last by more than the limit, so that the port cannot
    // send it merely by going idle.
    for (int p = 0; p < 2; p++) for (int i = 0; i < overload_packets; i++) send(p, new_packet(1 + p, 256, 0), start);
    for (int i = 0; i < sparse_packets; i++) begin
      msf_packet packet = new_packet(flow, 256, 0);
      sparse.push_back(packet);
      send(3, packet, start + 200 + 403 * i);
    end

    // Measure egress 0 while it stays overloaded
    wait_until(start + 400);
    window_open();
    wait_until(start + 16 * overload_packets - 100);
    window_close();
    report_rates("sparse stream", '{0}, line, 0);
    wait_idle();

    // Check each sparse packet
    foreach (sparse[i]) begin
      msf_packet packet = sparse[i];
      msf_send decided = null;
      foreach (model.sends[j]) if (model.sends[j].packet == packet) decided = model.sends[j];
      if (decided == null || decided.outcome != CNT_ACCEPTED) begin
        fail($sformatf("sparse stream: %s was not accepted at ingress 3", packet.describe()));
      end else if (egress_seen(0, packet)) begin
        longint latency = egress_cycle(0, packet) - ingress_first[packet.tag];
        sent++;
        latencies = {latencies, $sformatf(" %0d", latency)};
        if (latency > worst) worst = int'(latency);
        if (latency > limit) begin
          fail($sformatf("sparse stream: %s left egress 0 %0d cycles after it entered, above %0d", packet.describe(), latency,
                         limit));
        end
      end else begin
        left_out++;
        latencies = {latencies, " out"};
        if (!decided.share_doubt[0]) fail($sformatf("sparse stream: %s never left egress 0, though its share had room",
                                                    packet.describe()));
      end
    end
    note($sformatf("sparse stream: %0d of %0d packets sent on stream %0d, %0d left out, latencies%s, largest %0d cycles", sent,
                   sparse.size(), stream, left_out, latencies, worst));
    if (sent == 0) fail($sformatf("bench: the full share left out every packet of flow %0d", flow));
    check_sent(0);
    check_sent(1);
    check_sent(stream);
    check_share_drained("sparse stream", start, counts_before, drops_before, 1);
  endtask

  // Ingress 0 and 1 each send one beat a cycle to egress 0, and ingress 2 and
  // 3 send to egress 2 and 3, which always take their beats. Egress 0 then
  // carries a sparse stream beside the overload. Last it is stopped for
  // 5,000 cycles, and a stream of it with a pending switch must end the
  // request when the new flow's RAP comes.
  task automatic test_share();
    int counts_before [4][PORT_COUNTERS];
    int drops_before [4];
    int largest = 0;
    int cells;
    longint start;
    longint from;
    logic [31:0] value;
    real line = 128.0 / period_ns;
    int switching = 2;
    int old_flow = 5;
    int new_flow = 6;

    // Read the share registers and EGRESS_FULL after reset
    for (int p = 0; p < 4; p++) begin
      apb_expect(egress_drop_addr(p), 0, 32'hFFFF_FFFF, $sformatf("EGRESS_DROP[%0d] after reset", p));
      apb_expect(egress_cells_addr(p), 0, 32'hFFFF_FFFF, $sformatf("EGRESS_CELLS[%0d] after reset", p));
      apb_expect(port_count_addr(p, CNT_EGRESS_FULL), 0, 32'hFFFF_FFFF, $sformatf("PORT_COUNT[%0d] EGRESS_FULL after reset", p));
    end
    apb_write(egress_drop_addr(1), 32'h0000_0005, 1);
    apb_write(egress_cells_addr(2), 32'h0000_0005, 1);
    apb_write(port_count_addr(3, CNT_EGRESS_FULL), 32'h0000_0001, 1);
    apb_read(12'h040, value, 1);
    apb_expect(egress_cells_addr(2), 0, 32'hFFFF_FFFF, "EGRESS_CELLS[2] after a write");

    map_stream(0, 1);
    map_stream(1, 2);
    map_stream(32, 3);
    map_stream(48, 4);
    map_stream(switching, old_flow);

    // Offer egress 0 twice its rate
    read_share_counters(counts_before, drops_before);
    start = cycle + 16;
    from = start;
    for (int p = 0; p < 2; p++) for (int i = 0; i < 190; i++) send(p, new_packet(1 + p, 256, 0), start);
    for (int p = 2; p < 4; p++) begin
      int flows [$] = '{1 + p};
      void'(fill_port(p, flows, 3100, start, 256, 1500));
    end
    wait_until(start + 400);
    window_open();
    while (cycle < start + 2400) begin
      read_egress_cells(0, "egress 0 overloaded", cells);
      if (cells > largest) largest = cells;
    end
    window_close();
    note($sformatf("egress 0 offered twice its rate: EGRESS_CELLS[0] read up to %0d", largest));
    report_rates("egress 0 overloaded", '{0, 2, 3}, line, 0);
    wait_idle();
    check_sent(0);
    check_sent(1);
    check_sent(32);
    check_sent(48);
    check_share_drained("egress 0 overloaded", from, counts_before, drops_before, 1);

    // Serve a sparse stream on the overloaded port
    share_sparse_stream(3, 8);

    // Give the switching stream a packet of its flow
    send(0, new_packet(old_flow, 256, 0), cycle + 4);
    wait_idle();

    // Stop egress 0 for 5,000 cycles under the same load
    read_share_counters(counts_before, drops_before);
    set_ready(0, 0, 1);
    start = cycle + 16;
    from = start;
    for (int i = 0; i < 300; i++) send(0, new_packet(1, 256, 0), start);
    for (int i = 0; i < 150; i++) send(1, new_packet(2, 256, 0), start);
    send(1, new_packet(new_flow, 256, 1), start);
    for (int i = 0; i < 150; i++) send(1, new_packet(2, 256, 0), start);
    for (int p = 2; p < 4; p++) begin
      int flows [$] = '{1 + p};
      void'(fill_port(p, flows, 4900, start, 256, 1500));
    end

    // The port fills its share with 2-cell packets, so it holds 47 or 48 cells
    wait_until(start + 1000);
    apb_write(switch_addr(switching), new_flow);
    read_egress_cells(0, "egress 0 stopped", cells);
    note($sformatf("egress 0 stopped for 1,000 cycles: EGRESS_CELLS[0] reads %0d", cells));
    if (cells < EGRESS_SHARE - 1) fail($sformatf("egress 0 stopped: EGRESS_CELLS[0] reads %0d, but it is offered 2-cell packets and has room",
                                                 cells));
    window_open();
    wait_until(start + 4000);
    window_close();
    report_rates("egress 0 stopped", '{2, 3}, line, 0);
    read_egress_cells(0, "egress 0 stopped", cells);
    if (cells < EGRESS_SHARE - 1) fail($sformatf("egress 0 stopped: EGRESS_CELLS[0] reads %0d after 4,000 cycles", cells));

    // The RAP of the new flow found the port full, so the request ended
    apb_read(switch_addr(switching), value);
    note($sformatf("SWITCH[%0d] reads %08h after the new flow's RAP met the full egress 0", switching, value));
    if (value[8] || value[9] || value[11:10] != RESULT_ABORTED) begin
      fail($sformatf("SWITCH[%0d] reads %08h, expected the request ended with ABORTED by the full egress port", switching, value));
    end
    model.share_abort(switching);
    wait_until(start + 5000);
    set_ready(0, 100, 0);
    wait_idle();
    check_switch(switching, "after the full port aborted its request");
    for (int s = 0; s < 3; s++) check_sent(s);
    check_sent(32);
    check_sent(48);
    check_share_drained("egress 0 stopped", from, counts_before, drops_before, 1);
  endtask

  // Registers
  task automatic check_counter_bounds(logic [11:0] address, string what, int port, int counter, int stream);
    logic [31:0] value;
    bit error;
    bit aborted;
    longint read_start;
    longint read_end;
    int low;
    int high;
    apb_access(0, address, 0, value, error, aborted, read_start, read_end);
    collect();
    if (error || aborted) begin
      fail($sformatf("%s read failed", what));
      return;
    end
    if (stream >= 0) begin
      low = 0;
      high = 0;
      foreach (model.sent_cycles[stream][i]) begin
        if (model.sent_cycles[stream][i] < read_start - WRITE_SLACK) low++;
        if (model.sent_cycles[stream][i] <= read_end) high++;
      end
    end else begin
      low = model.count_before(port, counter, read_start - WRITE_SLACK);
      high = model.count_before(port, counter, read_end + 1);
    end
    note($sformatf("%s read %0d while counting, between %0d and %0d", what, value, low, high));
    if (int'(value) < low || int'(value) > high) fail($sformatf("%s read %0d while counting, outside %0d to %0d", what, value, low, high));
  endtask

  task automatic test_apb();
    logic [31:0] value;
    longint start;
    int errors_reads [$];
    int ro_writes [$];

    // Read the identification and the reset values
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_read(ADDR_PARAMS, value);
    if (value[15:8] != 64 || value[24:16] != 256 || value[31:25] != 0) fail($sformatf("PARAMS reads %08h", value));
    if (value[7:0] < 32 || value[7:0] > 96) fail($sformatf("PARAMS gives %0d flows, outside 32 to 96", value[7:0]));
    apb_expect(ADDR_FREE_CELLS, 256, 32'hFFFF_FFFF, "FREE_CELLS after reset");
    apb_expect(ADDR_RESYNC, 4, 32'hFFFF_FFFF, "RESYNC after reset");
    apb_expect(ADDR_SWITCH_TIMEOUT, 4096, 32'hFFFF_FFFF, "SWITCH_TIMEOUT after reset");
    apb_expect(ADDR_HOLD_LIMIT, 64, 32'hFFFF_FFFF, "HOLD_LIMIT after reset");
    apb_expect(stream_map_addr(0), 0, 32'hFFFF_FFFF, "STREAM_MAP[0] after reset");
    apb_expect(stream_map_addr(63), 0, 32'hFFFF_FFFF, "STREAM_MAP[63] after reset");
    apb_expect(switch_addr(5), 0, 32'h8000_0F00, "SWITCH[5] after reset");
    apb_expect(sent_addr(63), 0, 32'hFFFF_FFFF, "SENT[63] after reset");
    apb_expect(port_count_addr(3, CNT_ADMIT_DROP), 0, 32'hFFFF_FFFF, "PORT_COUNT[3] ADMIT_DROP after reset");
    apb_expect(flow_accepted_addr(num_flows - 1), 0, 32'hFFFF_FFFF, "last FLOW_ACCEPTED after reset");
    apb_expect(flow_duplicate_addr(0), 0, 32'hFFFF_FFFF, "FLOW_DUPLICATE[0] after reset");

    // Write every read-write register and its reserved bits
    apb_write(ADDR_RESYNC, 32'hFFFF_FFFF);
    apb_expect(ADDR_RESYNC, 32'h0000_000F, 32'hFFFF_FFFF, "RESYNC with every bit written");
    apb_write(ADDR_RESYNC, 0);
    apb_expect(ADDR_RESYNC, 0, 32'hFFFF_FFFF, "RESYNC written 0");
    apb_write(ADDR_RESYNC, 4);
    apb_write(ADDR_SWITCH_TIMEOUT, 32'hFFFF_FFFF);
    apb_expect(ADDR_SWITCH_TIMEOUT, 32'h0000_FFFF, 32'hFFFF_FFFF, "SWITCH_TIMEOUT with every bit written");
    apb_write(ADDR_SWITCH_TIMEOUT, 1234);
    apb_expect(ADDR_SWITCH_TIMEOUT, 1234, 32'hFFFF_FFFF, "SWITCH_TIMEOUT written 1234");
    apb_write(ADDR_HOLD_LIMIT, 32'hFFFF_FFFF);
    apb_expect(ADDR_HOLD_LIMIT, 32'h0000_01FF, 32'hFFFF_FFFF, "HOLD_LIMIT with every bit written");
    apb_write(ADDR_HOLD_LIMIT, 64);
    apb_write(stream_map_addr(63), 32'hFFFF_FFFF);
    apb_expect(stream_map_addr(63), 32'h8000_007F, 32'hFFFF_FFFF, "STREAM_MAP[63] with every bit written");
    apb_write(stream_map_addr(63), 0);
    apb_expect(stream_map_addr(63), 0, 32'hFFFF_FFFF, "STREAM_MAP[63] written 0");

    // Provoke PSLVERR with addresses not listed, read-only registers and flows beyond NUM_FLOWS
    errors_reads = '{12'h00C, 12'h01C, 12'h040, 12'h0FC, 12'h42C, 12'h43C, 12'h4EC, 12'h500, 12'h7FC,
                     12'hC00, 12'hFFC, 12'h002};
    errors_reads.push_back(flow_accepted_addr(num_flows));
    errors_reads.push_back(flow_duplicate_addr(num_flows));
    if (num_flows < 128) errors_reads.push_back(flow_duplicate_addr(127));
    foreach (errors_reads[i]) apb_read(12'(errors_reads[i]), value, 1);
    ro_writes = '{12'h000, 12'h004, 12'h008, 12'h30C, 12'h440, 12'h808, 12'hA08};
    foreach (ro_writes[i]) apb_write(12'(ro_writes[i]), 32'h0000_0055, 1);
    apb_write(12'h01C, 32'h0000_0011, 1);
    apb_write(flow_accepted_addr(num_flows), 32'h1, 1);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(ADDR_FREE_CELLS, 256, 32'hFFFF_FFFF, "FREE_CELLS after a write");
    apb_expect(ADDR_HOLD_LIMIT, 64, 32'hFFFF_FFFF, "HOLD_LIMIT after a write to 01C");
    apb_expect(sent_addr(3), 0, 32'hFFFF_FFFF, "SENT[3] after a write");
    apb_expect(port_count_addr(1, CNT_RX), 0, 32'hFFFF_FFFF, "PORT_COUNT[1] RX after a write");

    // Request a switch on a disabled stream, which is ignored
    apb_write(switch_addr(40), 5);
    check_switch(40, "after a request to a disabled stream");

    // Read counters while they count, and write stream maps under traffic
    map_stream(20, 1);
    map_stream(52, 1);
    map_stream(36, 2);
    start = cycle + 16;
    for (int i = 0; i < 110; i++) begin
      send(0, new_packet(1, rng.range(256, 400), 0), start);
      send(1, new_packet(2, rng.range(256, 400), 0), start);
    end
    wait_until(start + 200);
    for (int round = 0; round < 3; round++) begin
      check_counter_bounds(port_count_addr(0, CNT_RX), "PORT_COUNT[0] RX", 0, CNT_RX, -1);
      check_counter_bounds(port_count_addr(1, CNT_ACCEPTED), "PORT_COUNT[1] ACCEPTED", 1, CNT_ACCEPTED, -1);
      check_counter_bounds(sent_addr(20), "SENT[20]", 0, 0, 20);
    end
    map_stream(20, 2);
    check_switch(20, "after the stream map write");
    wait_until(cycle + 300);
    apb_write(stream_map_addr(36), 0);
    check_switch(36, "after disabling");
    check_counter_bounds(sent_addr(20), "SENT[20]", 0, 0, 20);
    wait_idle();
    check_sent(20);
    check_sent(52);
    check_sent(36);
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM});
    check_flow_counters(1);
    check_flow_counters(2);
    check_free_cells();
    apb_test_mode();
  endtask

  // Test mode bypasses the reset synchronizers, so presetn acts on the slave
  // directly. With scan_en low the slave must answer while presetn is high,
  // and presetn low must close PREADY.
  task automatic apb_test_mode();
    logic [31:0] value;
    bit error;
    bit aborted;
    longint access_start;
    longint access_end;

    @(posedge pclk);
    test_mode = 1;
    note("test_mode high, scan_en low");
    apb_access(0, ADDR_ID, 0, value, error, aborted, access_start, access_end);
    if (aborted || error || value != ID_VALUE) begin
      fail($sformatf("APB read of ID in test mode with presetn high gave %08h (PSLVERR %0d, cut short %0d)", value, error, aborted));
      test_mode = 0;
      return;
    end
    note($sformatf("test mode: read of ID took %0d core cycles", access_end - access_start));
    apb_write(ADDR_HOLD_LIMIT, 99);
    apb_expect(ADDR_HOLD_LIMIT, 99, 32'hFFFF_FFFF, "HOLD_LIMIT written in test mode");

    // Pulse presetn under a read
    side_access_done = 0;
    fork
      begin
        apb_access(0, ADDR_ID, 0, value, error, aborted, access_start, access_end);
        side_access_done = 1;
      end
    join_none
    repeat (2) @(posedge pclk);
    apb_reset_pulse(3, 2.3);
    while (!side_access_done) @(posedge pclk);
    if (aborted) note("test mode: presetn low cut the read");
    else note("test mode: the read completed before presetn fell");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode after presetn low");

    @(posedge pclk);
    test_mode = 0;
    apb_expect(ADDR_HOLD_LIMIT, 99, 32'hFFFF_FFFF, "HOLD_LIMIT after test mode");
    apb_write(ADDR_HOLD_LIMIT, 64);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    for (int round = 0; round < 2; round++) begin
      longint start;
      longint rise;
      int closing_before [4];

      if (round == 0) for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 5, 1 + p);
      start = cycle + 16;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 8; i++) send(p, new_tail_packet(1 + p, 1024), start);
      end

      // Wait until every port is inside a packet, in and out
      wait_until(start + 300 + 37 * round);
      forever begin
        bit all = 1;
        @(posedge clk);
        for (int p = 0; p < 4; p++) if (!in_open[p] || !out_open[p]) all = 0;
        if (all) break;
        if (cycle > start + 900) begin
          fail("core reset: the ports were never all inside a packet");
          break;
        end
      end
      for (int p = 0; p < 4; p++) closing_before[p] = closing_beats(p);

      // Start an APB read that waits through the reset, in the first round
      side_access_done = (round != 0);
      if (round == 0) begin
        fork
          begin
            logic [31:0] value;
            bit error;
            bit aborted;
            longint read_start;
            longint read_end;
            wait_until(cycle + 5);
            apb_access(0, ADDR_ID, 0, value, error, aborted, read_start, read_end);
            note($sformatf("APB read started in reset at cycle %0d, done at %0d", read_start, read_end));
            if (aborted || error || value != ID_VALUE) fail($sformatf("APB read of ID across the core reset gave %08h (PSLVERR %0d, cut short %0d)", value, error, aborted));
            side_access_done = 1;
          end
        join_none
      end

      // Hold rst_n low for 20 cycles in mid-packet
      @(posedge clk);
      #0.4;
      rst_n = 0;
      collect();
      model.core_reset();
      for (int p = 0; p < 4; p++) clear_source(p);
      note($sformatf("rst_n low at cycle %0d", cycle));
      repeat (20) @(posedge clk);
      #0.6;
      rst_n = 1;
      rise = cycle;
      release_cycle = cycle + 1;

      // Send packets of flows without a stream right behind the tails
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 3; i++) send(p, new_packet(9 + p, 256, 0), 0);
      end

      // Write a stream map in the first APB cycle after the reset ends, in the second round
      if (round == 1) wait_until(rise + 2);
      while (!side_access_done) @(posedge pclk);
      for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 5, 1 + p);
      for (int p = 0; p < 4; p++) begin
        longint first = first_handshake_after_reset(p);
        note($sformatf("ingress %0d took its first beat %0d cycles after rst_n rose", p, first - rise));
        if (first < 0 || first - rise > 4) fail($sformatf("ingress %0d did not take a beat in the first cycles after the reset", p));
        if (closing_beats(p) != closing_before[p] + 1) fail($sformatf("egress %0d sent %0d closing beats after the reset, expected 1", p,
                                                                      closing_beats(p) - closing_before[p]));
      end

      start = cycle + 8;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 4; i++) send(p, new_packet(1 + p, rng.range(256, 1500), rng.chance(30)), start);
      end
      wait_idle();
      check_free_cells();
      check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM, CNT_MALFORMED, CNT_SHORT});
    end

    // Keep egress 3's acceptance order before and after a reset in mid-packet
    core_reset_order();
    core_reset_full_order();

    // Drop rst_n around the TLAST beat of every egress port
    for (int p = 0; p < 4; p++) begin
      for (int offset = -2; offset <= 2; offset++) reset_around_tlast(p, offset);
    end
    check_free_cells();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM, CNT_MALFORMED, CNT_SHORT});

    // Pulse rst_n across two clk edges in mid-traffic
    for (int round = 0; round < 6; round++) reset_two_edges(round);

    // Drop rst_n under an APB write, 0 to 18 cycles into its access phase
    for (int delay = 0; delay <= 18; delay++) reset_under_apb_write(delay);

    // Pulse rst_n for 2 to 20 cycles under an APB write, falling 27 to 57 cycles after its setup phase
    reset_pulses_under_apb_write();
  endtask

  // Egress 3 is stopped and filled with packets of a fourth stream (eight of
  // 256 bytes by default), so that it takes none of the one-cell packets of three streams that then
  // arrive in a fixed interleaving on ingress 0. Each has a place in the
  // port's order, so once the port runs they must leave in acceptance order.
  // The order holds stream numbers, and a packet that the idle port starts
  // as it arrives still leaves one for its stream. Two more fill packets
  // follow the interleaving by default, so that every fill place ahead of it
  // finds a fill packet.
  task automatic check_acceptance_order(string what, int streams [4], int flows [4], int pattern [$], int fill = 8,
                                        int fill_length = 256, int trailing = 2);
    int port = 3;
    msf_packet packets [$];
    int order [$];
    string text = "";

    foreach (streams[i]) map_stream(streams[i], flows[i]);
    set_ready(port, 0, 1);
    wait_until(cycle + 20);
    for (int i = 0; i < fill; i++) send(0, new_packet(flows[3], fill_length, 0), cycle + 4);
    settle();
    foreach (pattern[i]) begin
      msf_packet packet = new_packet(flows[pattern[i]], 100, 0);
      packets.push_back(packet);
      send(0, packet, cycle + 4);
    end
    for (int i = 0; i < trailing; i++) send(0, new_packet(flows[3], 256, 0), cycle + 4);
    settle();
    set_ready(port, 100, 0);
    wait_idle();

    // Order the packets by their first beat out
    foreach (packets[i]) begin
      int place = 0;
      if (!egress_seen(port, packets[i])) begin
        fail($sformatf("acceptance order %s: egress %0d never sent %s", what, port, packets[i].describe()));
        return;
      end
      while (place < order.size() && egress_cycle(port, packets[order[place]]) < egress_cycle(port, packets[i])) place++;
      order.insert(place, i);
    end
    foreach (order[i]) text = {text, $sformatf(" %0d", streams[pattern[order[i]]])};
    note($sformatf("acceptance order %s: egress %0d sent streams%s", what, port, text));
    foreach (order[i]) begin
      if (order[i] != i) begin
        fail($sformatf("acceptance order %s: %s on stream %0d, accepted %0d of %0d, left in place %0d", what,
                       packets[order[i]].describe(), streams[pattern[order[i]]], order[i] + 1, packets.size(), i + 1));
        return;
      end
    end
  endtask

  // The order is checked, then rst_n falls while egress 3 is inside a packet
  // of these streams, so that the port is part way through its order. After
  // the reset another interleaving must again leave in acceptance order.
  task automatic core_reset_order();
    int port = 3;
    int streams [4] = '{STREAMS_PER_PORT * 3 + 3, STREAMS_PER_PORT * 3 + 7, STREAMS_PER_PORT * 3 + 12, STREAMS_PER_PORT * 3 + 1};
    int flows [4] = '{24, 25, 26, 27};
    longint packets_before;
    longint limit;

    check_acceptance_order("before the reset", streams, flows, '{0, 0, 1, 2, 2, 2, 1, 0, 1, 1, 2, 0});

    // Reset in mid-packet
    packets_before = sink_packets(port);
    for (int i = 0; i < 7; i++) send(0, new_packet(flows[i % 3], 512, 0), cycle + 4);
    limit = cycle + 600;
    while (sink_packets(port) < packets_before + 2 && cycle < limit) @(posedge clk);
    while (!out_open[port] && cycle < limit) @(posedge clk);
    if (!out_open[port]) fail("acceptance order: egress 3 was never inside a packet");
    core_reset(20, 0.4);
    note($sformatf("acceptance order: rst_n low with egress %0d inside a packet", port));

    check_acceptance_order("after the reset", streams, flows, '{2, 1, 1, 0, 2, 0, 0, 1, 2, 1, 2, 0});
    foreach (streams[i]) check_sent(streams[i]);
    check_free_cells();
  endtask

  // Four 640-byte fill packets take the stopped port's slots, so that every
  // one-cell packet of the interleaving after them waits for a place in the
  // order. Sixteen fill all of its places, and after a core reset at idle
  // they must leave in acceptance order, which no rotation of the
  // interleaving keeps. The rounds leave 16, 13 and 16 entries, so that the
  // three resets come after different numbers of entries.
  task automatic core_reset_full_order();
    int streams [4] = '{STREAMS_PER_PORT * 3 + 3, STREAMS_PER_PORT * 3 + 7, STREAMS_PER_PORT * 3 + 12, STREAMS_PER_PORT * 3 + 1};
    int flows [4] = '{24, 25, 26, 27};

    for (int round = 0; round < 3; round++) begin
      int pattern [$];
      case (round)
        0: pattern = '{1, 0, 2, 2, 0, 1, 1, 1, 2, 0, 0, 2, 1, 0, 2, 2};
        1: pattern = '{2, 0, 1, 1, 2, 2, 0, 1, 0, 2, 1, 0, 0};
        default: pattern = '{0, 2, 1, 0, 0, 2, 2, 1, 2, 1, 0, 1, 1, 2, 0, 2};
      endcase
      core_reset(20, 0.4);
      note($sformatf("full order: rst_n low at idle before round %0d", round));
      check_acceptance_order($sformatf("of %0d after a reset at idle", pattern.size()), streams, flows, pattern, 4, 640, 0);
    end
    foreach (streams[i]) check_sent(streams[i]);
    check_free_cells();
  endtask

  // Core reset pulse that is low at exactly two clk edges, E1 and E2. The pin
  // falls a fraction of a cycle after edge E0 and rises before E3, with a beat
  // offered on every ingress and every egress inside a packet. No handshake
  // may open at E3 or E4, and an egress left open must send its closing beat
  // before anything else. In rounds 1 to 4 one ingress offers its TLAST beat
  // at the fall, so that a beat taken at E3 would end its discard one packet
  // early.
  task automatic reset_two_edges(int round);
    real fall [6] = '{0.1, 0.3, 0.5, 0.7, 0.9, 0.2};
    real rise [6] = '{0.15, 0.8, 0.55, 0.95, 0.95, 0.6};
    int at_tlast [6] = '{-1, 0, 1, 2, 3, -1};
    longint start;
    longint limit;
    bit found = 0;
    bit left_open [4];
    bit closed [4];
    int closing_before [4];

    // Start long packets on every port
    for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 5, 1 + p);
    start = cycle + 8;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) send(p, new_packet(1 + p, rng.range(512, 1500), 0), start);
    end

    // Find edge E0 with every port busy
    wait_until(start + 60);
    limit = cycle + 1000;
    while (!found && cycle < limit) begin
      @(posedge clk);
      #(fall[round] * period_ns);
      found = 1;
      for (int p = 0; p < 4; p++) if (!s_tvalid[p] || !out_open[p] || !m_tready[p]) found = 0;
      if (at_tlast[round] >= 0 && !s_tlast[at_tlast[round]]) found = 0;
    end
    if (!found) begin
      fail($sformatf("two-edge core reset, round %0d: the ports were never all busy", round));
      return;
    end

    // Hold rst_n low across E1 and E2 only
    rst_n = 0;
    for (int p = 0; p < 4; p++) begin
      left_open[p] = sink_open(p);
      closed[p] = !left_open[p];
      closing_before[p] = closing_beats(p);
    end
    collect();
    model.core_reset();
    for (int p = 0; p < 4; p++) clear_source(p);
    repeat (2) @(posedge clk);
    #(rise[round] * period_ns);
    rst_n = 1;
    release_cycle = cycle + 1;
    note($sformatf("rst_n low at two clk edges, fell %0.2f and rose %0.2f cycles after an edge%s", fall[round], rise[round],
                   at_tlast[round] >= 0 ? $sformatf(", ingress %0d at its TLAST beat", at_tlast[round]) : ""));

    // Check that each open egress sends its closing beat first
    limit = cycle + 200;
    while (!(closed[0] && closed[1] && closed[2] && closed[3]) && cycle < limit) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        if (closed[p] || !m_tvalid[p] || !m_tready[p]) continue;
        closed[p] = 1;
        if (m_tkeep[p] != 0 || !m_tlast[p]) begin
          fail($sformatf("two-edge core reset, round %0d: egress %0d sent a beat with TKEEP %04h TLAST %0d before its closing beat",
                         round, p, m_tkeep[p], m_tlast[p]));
        end
      end
    end
    for (int p = 0; p < 4; p++) if (!closed[p]) fail($sformatf("two-edge core reset, round %0d: egress %0d never sent its closing beat", round, p));

    // Bind the streams again and check the traffic that follows
    for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 5, 1 + p);
    start = cycle + 8;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) send(p, new_packet(1 + p, rng.range(256, 1500), rng.chance(30)), start);
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      if (closing_beats(p) != closing_before[p] + left_open[p]) begin
        fail($sformatf("two-edge core reset, round %0d: egress %0d sent %0d closing beats, expected %0d", round, p,
                       closing_beats(p) - closing_before[p], left_open[p]));
      end
    end
    check_free_cells();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM, CNT_MALFORMED, CNT_SHORT});
  endtask

  // APB write of RESYNC with rst_n falling some clk cycles after its access
  // phase begins, low for 40 cycles. The write waits with PREADY low until
  // the core is out of reset, two clk edges after the pin rises, and must
  // then hold. A write lost in the reset reads back as 4, the reset value.
  task automatic reset_under_apb_write(int delay);
    logic [31:0] unused;
    bit error;
    bit aborted;
    longint access_start;
    longint access_end;
    longint rise;

    side_access_done = 0;
    fork
      begin
        apb_access(1, ADDR_RESYNC, 9, unused, error, aborted, access_start, access_end);
        side_access_done = 1;
      end
    join_none
    wait (psel && penable);

    // Drop rst_n some cycles into the access phase
    repeat (delay) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 0;
    collect();
    model.core_reset();
    for (int p = 0; p < 4; p++) clear_source(p);
    repeat (40) @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1;
    rise = cycle;
    release_cycle = cycle + 1;
    while (!side_access_done) @(posedge pclk);
    note($sformatf("rst_n fell %0d cycles into the access phase of a RESYNC write, which completed %0d cycles after rst_n rose",
                   delay, access_end - rise));

    // Check the completion and the value written
    if (aborted || error) begin
      fail($sformatf("APB write of RESYNC across a core reset %0d cycles into its access phase: PSLVERR %0d, cut short %0d", delay, error, aborted));
    end else if (access_end <= rise + 2) begin
      fail($sformatf("APB write of RESYNC completed %0d clk cycles after rst_n rose, with the core still in reset (rst_n fell %0d cycles into its access phase)",
                     access_end - rise, delay));
    end
    model.write_register(ADDR_RESYNC, 9, access_start, access_end);
    apb_expect(ADDR_RESYNC, 9, 32'hFFFF_FFFF, $sformatf("RESYNC written across a core reset %0d cycles into the access phase", delay));
  endtask

  // Short core reset pulses under an APB write of 9 to RESYNC. The pin falls
  // 0.3 ns after the 27th to 57th clk edge after the setup phase, at every
  // other edge, and rises 2 to 20 cycles later, so that the access
  // completes before, during or after the pulse. The write may be
  // undone only when its completing pclk edge comes before the fall, less
  // than 5 ns after it, or less than 25 ns after it with rst_n high again.
  // Otherwise it must be carried out again and hold. No access may complete
  // while the core is in reset, up to the second clk edge after the pin
  // rises.
  task automatic reset_pulses_under_apb_write();
    int pulses [6] = '{2, 3, 5, 8, 12, 20};
    int placements = 0;
    int before_fall = 0;
    int in_reset = 0;
    int window_lost = 0;
    int window_held = 0;
    int after_held = 0;
    int after_lost = 0;
    real latest_lost = -1.0;

    for (int delay = 27; delay <= 57; delay += 2) begin
      foreach (pulses[i]) begin
        msf_tb_apb_request request = new();
        realtime setup_ns;
        real after_fall;
        real after_rise;
        bit in_window;
        logic [31:0] value;
        string place;
        string verdict = "";

        // Start the write and drop rst_n during it
        request.write = 1;
        request.address = ADDR_RESYNC;
        request.data = 9;
        apb_requests.push_back(request);
        wait (psel);
        setup_ns = $realtime;
        repeat (delay - 1) @(posedge clk);
        core_reset(pulses[i], 0.3);
        while (!request.done) @(posedge pclk);
        apb_read(ADDR_RESYNC, value);
        placements++;

        // Place the completing edge against the pulse
        after_fall = request.finish_ns - rst_fall_ns;
        after_rise = request.finish_ns - rst_rise_ns;
        in_window = after_fall >= 0.0 && after_fall < 5.0;
        place = $sformatf("pulse of %0d cycles falling %0.1f ns after the setup phase", pulses[i], rst_fall_ns - setup_ns);
        if (request.aborted || request.error) begin
          verdict = $sformatf("PSLVERR %0d, cut short %0d", request.error, request.aborted);
        end else if (after_fall < 0.0) begin
          before_fall++;
          if (value != 4) verdict = "expected 4, because the reset came after the write";
        end else if (in_window) begin
          if (value == 9) window_held++;
          else window_lost++;
          if (value == 4 && after_fall > latest_lost) latest_lost = after_fall;
          if (value != 4 && value != 9) verdict = "expected 4 or 9";
        end else if (request.finish_ns <= core_release_ns) begin
          in_reset++;
          verdict = $sformatf("completed while the core was in reset, %0.1f ns before its second clk edge after rst_n rose",
                              core_release_ns - request.finish_ns);
        end else begin
          if (value == 9) after_held++;
          else after_lost++;
          if (value != 9) verdict = "expected 9, because the write was carried out again after the reset";
        end
        note($sformatf("short core reset, %s: PREADY %0.1f ns after the fall, %0.1f ns after the rise, RESYNC reads %0d%s",
                       place, after_fall, after_rise, value, verdict == "" ? "" : {", ", verdict}));
        if (verdict != "") fail($sformatf("APB write of 9 to RESYNC with a core reset %s: PREADY %0.1f ns after the fall, RESYNC reads %0d, %s",
                                           place, after_fall, value, verdict));
        if (value == 9) model.write_register(ADDR_RESYNC, 9, request.start, request.finish);
      end
    end
    note($sformatf("short core reset: %0d placements, %0d completed before the fall, %0d in reset, %0d within the windows (%0d lost, %0d held), %0d after them (%0d held, %0d lost)",
                   placements, before_fall, in_reset, window_lost + window_held, window_lost, window_held, after_held + after_lost,
                   after_held, after_lost));
    if (latest_lost >= 0.0) note($sformatf("short core reset: latest lost write completed %0.1f ns after the fall", latest_lost));
  endtask

  // Core reset falling in the cycle of an egress beat with TREADY high, from two
  // beats before the TLAST beat of a packet to two cycles after it. The pin
  // gates TVALID at once, so the beat of that cycle is never taken, and the
  // receiver must see a closing beat exactly when its packet was left open.
  task automatic reset_around_tlast(int port, int offset);
    int beats = 19;
    int stream = STREAMS_PER_PORT * port + 5;
    longint packets_before = sink_packets(port);
    longint limit = cycle + 800;
    int closing_before;
    bit left_open;
    bit found = 0;

    // Send back-to-back packets and wait for the second at the egress
    if (offset == -2) map_stream(stream, 1 + port);
    for (int i = 0; i < 4; i++) send(port, new_packet(1 + port, 300, 0), cycle + 4);
    while (sink_packets(port) == packets_before && cycle < limit) @(posedge clk);

    // Find the cycle of the chosen beat
    while (cycle < limit) begin
      bit hit;
      @(posedge clk);
      #0.2;
      if (offset > 0) hit = m_tvalid[port] && m_tready[port] && m_tlast[port];
      else hit = m_tvalid[port] && m_tready[port] && sink_beats_taken(port) == beats - 1 + offset;
      if (hit) begin
        found = 1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("core reset at TLAST: egress %0d never offered the beat %0d from its TLAST", port, offset));
      return;
    end
    repeat (offset > 0 ? offset : 0) @(posedge clk);
    if (offset > 0) #0.2;
    if (offset == 0 && !m_tlast[port]) fail($sformatf("core reset at TLAST: egress %0d beat %0d carries no TLAST", port, beats - 1));

    // Drop the pin inside that cycle
    #0.2;
    rst_n = 0;
    left_open = sink_open(port);
    closing_before = closing_beats(port);
    collect();
    model.core_reset();
    for (int p = 0; p < 4; p++) clear_source(p);
    repeat (4) @(posedge clk);
    #0.6;
    rst_n = 1;
    release_cycle = cycle + 1;
    if (left_open) note($sformatf("rst_n fell %0d cycles from the TLAST beat of egress %0d, packet left open", offset, port));
    else note($sformatf("rst_n fell %0d cycles from the TLAST beat of egress %0d, packet closed", offset, port));
    if (offset <= 0 && !left_open) fail($sformatf("core reset at TLAST: egress %0d had no open packet %0d cycles from its TLAST", port, offset));

    // Send a packet right after, which must not be joined to the open one
    map_stream(stream, 1 + port);
    for (int i = 0; i < 2; i++) send(port, new_packet(1 + port, 256, 0), cycle + 4);
    wait_idle();
    if (closing_beats(port) != closing_before + left_open) begin
      fail($sformatf("core reset %0d cycles from TLAST: egress %0d sent %0d closing beats, expected %0d", offset, port,
                     closing_beats(port) - closing_before, left_open));
    end
  endtask

  // APB reset alone with traffic running
  task automatic apb_reset_pulse(int pclk_cycles, real offset_ns);
    @(posedge pclk);
    #(offset_ns);
    presetn = 0;
    repeat (pclk_cycles) @(posedge pclk);
    #(offset_ns);
    presetn = 1;
  endtask

  task automatic test_apb_reset();
    longint start;
    longint stall_start [4];
    logic [31:0] value;
    real offsets [3] = '{2.3, 7.1, 4.4};
    int hold_values [3] = '{100, 80, 90};

    apb_write(ADDR_SWITCH_TIMEOUT, 1234);
    for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 5, 1 + p);
    start = cycle + 16;
    for (int p = 0; p < 4; p++) begin
      int flows [$] = '{1 + p};
      void'(fill_port(p, flows, 3200, start, 256, 1500));
      stall_start[p] = stalls[p];
    end
    wait_until(start + 100);

    for (int round = 0; round < 3; round++) begin
      bit error;
      bit aborted;
      longint access_start;
      longint access_end;
      logic [31:0] previous = model.hold_limit;

      // Reset the APB slave in the setup phase, the access phase or between accesses
      side_access_done = (round == 2);
      fork
        if (round < 2) begin
          apb_access(1, ADDR_HOLD_LIMIT, hold_values[round], value, error, aborted, access_start, access_end);
          side_access_done = 1;
        end
      join_none
      repeat (round + 1) @(posedge pclk);
      apb_reset_pulse(3 + round, offsets[round]);
      while (!side_access_done) @(posedge pclk);

      // Access the block in the first cycle after the reset ends
      @(posedge pclk);
      apb_access(0, ADDR_ID, 0, value, error, aborted, access_start, access_end);
      if (aborted || error || value != ID_VALUE) fail($sformatf("APB read of ID right after the APB reset gave %08h", value));
      note($sformatf("round %0d: first access after the APB reset took %0d core cycles", round, access_end - access_start));
      apb_read(ADDR_HOLD_LIMIT, value);
      if (value != previous && (round == 2 || value != hold_values[round])) fail($sformatf("HOLD_LIMIT reads %0d after an interrupted write", value));
      model.hold_limit = value;
      apb_expect(ADDR_SWITCH_TIMEOUT, 1234, 32'hFFFF_FFFF, "SWITCH_TIMEOUT after the APB reset");
      check_counter_bounds(port_count_addr(round, CNT_RX), "PORT_COUNT RX after the APB reset", round, CNT_RX, -1);
    end
    apb_reset_at_completion();
    apb_reset_before_completion();
    for (int round = 0; round < 6; round++) apb_reset_two_edges(round);
    apb_write(ADDR_HOLD_LIMIT, 77);
    apb_expect(ADDR_HOLD_LIMIT, 77, 32'hFFFF_FFFF, "HOLD_LIMIT written after the APB resets");

    wait_idle();
    for (int p = 0; p < 4; p++) begin
      if (stalls[p] != stall_start[p]) fail($sformatf("ingress %0d dropped TREADY for %0d cycles in gap-free traffic, in cycles%s", p,
                                                      stalls[p] - stall_start[p], stall_list(p, start)));
    end
    check_free_cells();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED});
  endtask

  // APB reset in the cycle in which an access completes, then an access at once
  task automatic apb_reset_at_completion();
    logic [31:0] value;
    bit error;
    bit aborted;
    longint access_start;
    longint access_end;

    for (int round = 0; round < 2; round++) begin
      side_access_done = 0;
      fork
        begin
          logic [31:0] unused;
          apb_access(0, ADDR_SWITCH_TIMEOUT, 0, unused, error, aborted, access_start, access_end);
          side_access_done = 1;
        end
      join_none

      // Drop the pin while PREADY is high
      wait (psel && penable);
      wait (pready);
      #(1.0 + 3.0 * round);
      presetn = 0;
      note($sformatf("presetn low in the completion cycle of a read, round %0d", round));
      repeat (3) @(posedge pclk);
      #1.5;
      presetn = 1;
      while (!side_access_done) @(posedge pclk);

      // Access the block in the first cycle after the reset ends
      apb_access(0, ADDR_ID, 0, value, error, aborted, access_start, access_end);
      if (aborted || error || value != ID_VALUE) fail($sformatf("APB read of ID right after a reset at completion gave %08h", value));
      apb_access(1, ADDR_HOLD_LIMIT, 55 + round, value, error, aborted, access_start, access_end);
      if (aborted || error) fail("APB write right after a reset at completion failed");
      model.hold_limit = 55 + round;
      apb_expect(ADDR_HOLD_LIMIT, 55 + round, 32'hFFFF_FFFF, "HOLD_LIMIT written right after a reset at completion");
      apb_expect(ADDR_SWITCH_TIMEOUT, 1234, 32'hFFFF_FFFF, "SWITCH_TIMEOUT after a reset at completion");
    end
  endtask

  // APB reset in the last cycles before an access completes
  // The slave has sent the request to the core, so its answer may still be
  // on the way back when the reset ends. The next access must not take it.
  task automatic apb_reset_before_completion();
    logic [31:0] value;
    bit error;
    bit aborted;
    longint access_start;
    longint access_end;
    int length;

    // Measure an access in pclk cycles of its access phase
    side_access_done = 0;
    length = 0;
    fork
      begin
        logic [31:0] unused;
        apb_access(0, ADDR_SWITCH_TIMEOUT, 0, unused, error, aborted, access_start, access_end);
        side_access_done = 1;
      end
    join_none
    wait (psel && penable);
    do begin
      @(posedge pclk);
      length++;
    end while (!pready);
    while (!side_access_done) @(posedge pclk);
    note($sformatf("a read waits %0d pclk cycles in its access phase", length));

    for (int early = 0; early < 6; early++) begin
      int hold_value = 40 + early;

      // Cut a read in its access phase
      side_access_done = 0;
      fork
        begin
          logic [31:0] unused;
          apb_access(0, ADDR_SWITCH_TIMEOUT, 0, unused, error, aborted, access_start, access_end);
          side_access_done = 1;
        end
      join_none
      wait (psel && penable);
      repeat (length - 1 - early) @(posedge pclk);
      #(2.0 + early);
      presetn = 0;
      repeat (3) @(posedge pclk);
      #(1.0 + early);
      presetn = 1;
      while (!side_access_done) @(posedge pclk);
      note($sformatf("presetn fell %0d pclk cycles before the read would complete", early));

      // Write in the first cycle after the reset, then read back
      apb_access(1, ADDR_HOLD_LIMIT, hold_value, value, error, aborted, access_start, access_end);
      if (aborted || error) fail("APB write right after a reset before completion failed");
      model.hold_limit = hold_value;
      apb_expect(ADDR_HOLD_LIMIT, hold_value, 32'hFFFF_FFFF, "HOLD_LIMIT written right after a reset before completion");
      apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a reset before completion");
      apb_expect(ADDR_SWITCH_TIMEOUT, 1234, 32'hFFFF_FFFF, "SWITCH_TIMEOUT after a reset before completion");
    end
  endtask

  // APB reset pulse that is low at two pclk edges only, falling in the
  // cycle before the master drives PSEL for a HOLD_LIMIT write (round 0) or
  // in one of the following cycles of that write. A second write waits
  // behind it, so that the master starts it as soon as the first is cut,
  // while the slave is still in reset. The second write must complete and
  // hold, whatever became of the first.
  task automatic apb_reset_two_edges(int round);
    real fall [6] = '{1.0, 3.0, 5.0, 7.0, 9.0, 2.0};
    real rise [6] = '{2.0, 9.0, 5.5, 8.0, 9.5, 6.0};
    int first_value = 20 + round;
    int second_value = 30 + round;
    bit first_done = 0;
    bit second_done = 0;
    bit first_aborted;
    bit second_error;
    bit second_aborted;
    longint second_start;
    longint second_end;

    // Drop presetn before the master drives PSEL, in round 0
    if (round == 0) begin
      @(posedge pclk);
      #(fall[round]);
      presetn = 0;
    end

    // Start the first write and queue the second behind it
    fork
      begin
        logic [31:0] unused;
        bit error;
        longint access_start;
        longint access_end;
        apb_access(1, ADDR_HOLD_LIMIT, first_value, unused, error, first_aborted, access_start, access_end);
        first_done = 1;
      end
    join_none
    wait (psel);
    fork
      begin
        logic [31:0] unused;
        apb_access(1, ADDR_HOLD_LIMIT, second_value, unused, second_error, second_aborted, second_start, second_end);
        second_done = 1;
      end
    join_none

    // Hold presetn low across two pclk edges only
    if (round == 0) begin
      @(posedge pclk);
    end else begin
      repeat (round - 1) @(posedge pclk);
      #(fall[round]);
      presetn = 0;
      repeat (2) @(posedge pclk);
    end
    #(rise[round]);
    presetn = 1;
    while (!(first_done && second_done)) @(posedge pclk);
    if (round == 0) note("presetn low at two pclk edges, falling before PSEL rose");
    else note($sformatf("presetn low at two pclk edges, falling %0d pclk cycles after PSEL rose", round - 1));

    // Check the second write and the registers kept
    if (second_aborted || second_error) begin
      fail($sformatf("APB write right after a two-edge APB reset, round %0d: PSLVERR %0d, cut short %0d", round, second_error, second_aborted));
    end
    model.hold_limit = second_value;
    apb_expect(ADDR_HOLD_LIMIT, second_value, 32'hFFFF_FFFF, $sformatf("HOLD_LIMIT written right after a two-edge APB reset, round %0d", round));
    apb_expect(ADDR_SWITCH_TIMEOUT, 1234, 32'hFFFF_FFFF, "SWITCH_TIMEOUT after a two-edge APB reset");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a two-edge APB reset");
  endtask

  // Reset pins falling at every slot phase
  task automatic test_resets();
    for (int phase = 0; phase < 8; phase++) begin
      longint drop;
      map_stream(1, 1);
      map_stream(32 + 1, 2);
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 6; i++) send(p, new_packet(1 + p, 512, 0), 0);
      end
      drop = cycle + 120;
      while ((drop - release_cycle) % 8 != phase) drop++;
      wait_until(drop);

      // Reset the APB slave under an access in some rounds
      if (phase < 4) begin
        side_access_done = 0;
        fork
          begin
            logic [31:0] value;
            bit error;
            bit aborted;
            longint access_start;
            longint access_end;
            apb_access(0, ADDR_ID, 0, value, error, aborted, access_start, access_end);
            side_access_done = 1;
          end
        join_none
        repeat (phase + 1) @(posedge pclk);
        apb_reset_pulse(3, 1.3 + 2.1 * phase);
        while (!side_access_done) @(posedge pclk);
      end

      core_reset(3 + phase, 0.1 + 0.1 * phase);
      note($sformatf("rst_n fell at slot phase %0d", phase));
    end

    // Drop both resets together, which clears the record of an open packet
    map_stream(1, 1);
    map_stream(32 + 1, 2);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) send(p, new_packet(1 + p, 1024, 0), 0);
    end
    begin
      longint limit = cycle + 400;
      while (!(out_open[0] && out_open[2]) && cycle < limit) @(posedge clk);
      if (!(out_open[0] && out_open[2])) fail("egress ports 0 and 2 were never inside a packet");
    end
    @(posedge clk);
    #0.3;
    rst_n = 0;
    presetn = 0;
    collect();
    model.core_reset();
    for (int p = 0; p < 4; p++) clear_source(p);
    repeat (12) @(posedge clk);
    #0.3;
    presetn = 1;
    rst_n = 1;
    @(posedge clk);
    release_cycle = cycle;
    note("both resets low together with egress ports inside a packet");

    // Check that traffic still flows normally
    map_stream(1, 1);
    map_stream(32 + 1, 2);
    map_stream(48 + 1, 3);
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 6; i++) send(p, new_packet(1 + p, rng.range(256, 1500), 0), cycle + 10);
    end
    wait_idle();
    check_free_cells();
    check_all_port_counters('{CNT_RX, CNT_ACCEPTED});
  endtask

  // Gap-free packets right after a core reset
  // In the first eight rounds the ports are idle at the reset, so each
  // ingress takes its flush beat as soon as TREADY rises, and its first packet
  // follows 0 to 3 cycles later. The last four rounds cut a packet on every
  // port, and the first packet follows the discarded tail. The packets after
  // the reset belong to flows without a stream, because the reset clears the
  // stream maps and a map written meanwhile would race their decisions.
  task automatic test_reset_start();
    int rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      bit cut = (round >= 8);
      int delay [4];
      int marks_before [4];
      int stalled [4];
      longint rise;

      for (int p = 0; p < 4; p++) delay[p] = round < 4 ? round : rng.range(0, 3);

      // Cut a packet on every ingress, in the last rounds
      if (cut) begin
        longint start = cycle + 8;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 3; i++) send(p, new_packet(1 + p, rng.range(256, 1500), 0), start);
        end
        wait_until(start + 20 + 17 * (round - 8));
      end

      // Hold rst_n low for 20 cycles
      @(posedge clk);
      #0.4;
      rst_n = 0;
      collect();
      model.core_reset();
      for (int p = 0; p < 4; p++) clear_source(p);
      repeat (20) @(posedge clk);
      #0.6;
      rst_n = 1;
      rise = cycle;
      release_cycle = cycle + 1;

      // Queue gap-free packets behind the flush beat or the tail
      for (int p = 0; p < 4; p++) begin
        msf_packet packet = new_packet(9 + p, rng.range(256, 1500), 0);
        msf_tb_item item = new(packet);
        marks_before[p] = inner_stall_at[p].size();
        if (!cut) begin
          item.pause_beat = 0;
          item.pause_cycles = delay[p];
        end
        push_item(p, item);
        for (int i = 0; i < 2; i++) send(p, new_packet(9 + p, rng.range(256, 1500), 0));
      end
      for (int p = 0; p < 4; p++) while (source_busy(p) || in_open[p]) @(posedge clk);

      // Check TREADY inside the packets, from the first beat taken
      for (int p = 0; p < 4; p++) begin
        longint first = first_handshake_after_reset(p);
        string when = "";
        stalled[p] = 0;
        for (int i = marks_before[p]; i < inner_stall_at[p].size(); i++) begin
          if (inner_stall_at[p][i] < first) continue;
          stalled[p]++;
          when = {when, $sformatf(" %0d (%0d after rst_n rose, beat %0d)", inner_stall_at[p][i], inner_stall_at[p][i] - rise,
                                  inner_stall_beat[p][i])};
        end
        if (first < 0 || first - rise > 4) fail($sformatf("reset start, round %0d: ingress %0d took no beat in the first cycles after the reset",
                                                          round, p));
        if (stalled[p] != 0) begin
          fail($sformatf("reset start, round %0d: ingress %0d held TREADY low inside a gap-free packet in cycle%s, first beat taken %0d cycles after rst_n rose",
                         round, p, when, first - rise));
        end
      end
      note($sformatf("round %0d, %s: TREADY low inside packets for %0d %0d %0d %0d cycles", round,
                     cut ? "packets cut" : $sformatf("start delays %0d %0d %0d %0d", delay[0], delay[1], delay[2], delay[3]),
                     stalled[0], stalled[1], stalled[2], stalled[3]));

      // Bind the streams again and check that traffic flows
      for (int p = 0; p < 4; p++) map_stream(STREAMS_PER_PORT * p + 5, 1 + p);
      for (int p = 0; p < 4; p++) send(p, new_packet(1 + p, rng.range(256, 1500), 0), cycle + 8);
      wait_idle();
      check_free_cells();
      check_all_port_counters('{CNT_RX, CNT_ACCEPTED, CNT_NO_STREAM});
    end
  endtask

  // Run
  task automatic finish_run();
    int errors = bench_errors + model.errors;
    string first = bench_first_error != "" ? bench_first_error : model.first_error;
    real first_time = bench_first_error != "" ? 0.0 : model.first_error_time;
    errors += g_port[0].u_sink.errors + g_port[1].u_sink.errors + g_port[2].u_sink.errors + g_port[3].u_sink.errors;
    if (g_port[0].u_sink.errors != 0 && (first == "" || g_port[0].u_sink.first_time < first_time)) begin
      first = g_port[0].u_sink.first_error;
      first_time = g_port[0].u_sink.first_time;
    end
    if (g_port[1].u_sink.errors != 0 && (first == "" || g_port[1].u_sink.first_time < first_time)) begin
      first = g_port[1].u_sink.first_error;
      first_time = g_port[1].u_sink.first_time;
    end
    if (g_port[2].u_sink.errors != 0 && (first == "" || g_port[2].u_sink.first_time < first_time)) begin
      first = g_port[2].u_sink.first_error;
      first_time = g_port[2].u_sink.first_time;
    end
    if (g_port[3].u_sink.errors != 0 && (first == "" || g_port[3].u_sink.first_time < first_time)) begin
      first = g_port[3].u_sink.first_error;
      first_time = g_port[3].u_sink.first_time;
    end
    note($sformatf("%0d packets checked at the egress ports, %0d cycles", model.delivered_packets, cycle));
    if (model.most_held_at_switch != 0) note($sformatf("at most %0d held packets played at a switch", model.most_held_at_switch));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s (%0d errors)", first, errors);
    $finish;
  endtask

  initial begin
    logic [31:0] params;
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed);
    seed_ports(seed);
    model = new(64);
    if ($test$plusargs("verbose")) model.verbose = 1;
    for (int f = 0; f < 128; f++) next_seq[f] = rng.range(0, 65535);
    next_seq[1] = 65530;
    for (int p = 0; p < 4; p++) set_ready(p, 100, 0);
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));

    // Offer beats and an APB access before any reset has acted
    if (test_name == "resets") begin
      for (int p = 0; p < 4; p++) send(p, new_packet(1 + p, 300, 0), 0);
      psel = 1;
      penable = 0;
      paddr = ADDR_ID;
      #12.0;
      penable = 1;
      #20.0;
      psel = 0;
      penable = 0;
    end
    #80.0;
    presetn = 1;
    @(posedge clk);
    #0.25;
    rst_n = 1;
    @(posedge clk);
    release_cycle = cycle;
    repeat (4) @(posedge clk);

    apb_read(ADDR_PARAMS, params);
    num_flows = params[7:0];
    model.num_flows = num_flows;
    note($sformatf("NUM_FLOWS %0d", num_flows));
    if (num_flows < 32 || num_flows > 96) begin
      fail($sformatf("PARAMS reads %08h, NUM_FLOWS outside 32 to 96", params));
      num_flows = 32;
    end

    bench_ready = 1;
  end

  // Each run has its own process, which keeps the simulator's generated code
  // in parts that compile in parallel.
  task automatic wait_for_bench(string name, real limit_ns);
    while (!bench_ready) @(posedge clk);
    if (test_name == name) watchdog_ns = limit_ns;
  endtask

  initial begin
    wait_for_bench("workload", 30000.0);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("latency", 40000.0);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("patterns", 40000.0);
    if (test_name == "patterns") begin
      test_read_patterns();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("multicast", 45000.0);
    if (test_name == "multicast") begin
      test_multicast();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("merge", 70000.0);
    if (test_name == "merge") begin
      test_merge();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("switching", 120000.0);
    if (test_name == "switching") begin
      test_switching();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("errors", 40000.0);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("apb", 40000.0);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("core_reset", 100000.0);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_reset_start();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("apb_reset", 30000.0);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("resets", 30000.0);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("share", 40000.0);
    if (test_name == "share") begin
      test_share();
      finish_run();
    end
  end

  initial begin
    wait_for_bench("reset_start", 60000.0);
    if (test_name == "reset_start") begin
      test_reset_start();
      finish_run();
    end
  end

  initial begin
    while (!bench_ready) @(posedge clk);
    if (!(test_name inside {"workload", "latency", "patterns", "multicast", "merge", "switching", "errors", "apb",
                            "core_reset", "apb_reset", "resets", "share", "reset_start"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

endmodule
