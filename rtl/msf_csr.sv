// Control registers and counters

module msf_csr
  import msf_pkg::*;
#(
  parameter int NUM_FLOWS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  req,
  input  logic [11:0]           addr,
  input  logic [31:0]           wdata,
  input  logic                  write,
  output logic                  ack,
  output logic [31:0]           rdata,
  output logic                  error,
  output logic                  core_busy,
  input  logic                  core_busy_seen,
  output logic [3:0]            resync_count,
  output logic [15:0]           switch_timeout,
  output logic [8:0]            hold_limit,
  output logic                  cfg_map_we,
  output logic [5:0]            cfg_map_stream,
  output logic                  cfg_map_enable,
  output logic [6:0]            cfg_map_flow,
  output logic                  cfg_switch_we,
  output logic [5:0]            cfg_switch_stream,
  output logic [6:0]            cfg_switch_flow,
  output logic [5:0]            stat_stream,
  input  logic [31:0]           stat_data,
  input  logic [8:0]            free_cells,
  input  logic [PORTS-1:0]      ev_rx,
  input  logic [PORTS-1:0]      ev_malformed,
  input  logic [PORTS-1:0]      ev_short,
  input  logic [PORTS-1:0]      ev_oversize,
  input  logic [PORTS-1:0]      ev_admit_drop,
  input  logic                  merge_ev_valid,
  input  logic [1:0]            merge_ev_port,
  input  logic [6:0]            merge_ev_flow,
  input  logic [2:0]            merge_ev_code,
  input  logic [PORTS-1:0]      sent_valid,
  input  logic [PORTS-1:0][3:0] sent_stream,
  input  logic [PORTS-1:0]      egress_drop,
  input  logic [PORTS-1:0][5:0] egress_cells
);

  localparam logic [31:0] ID_VALUE = 32'h4D53_4601;
  localparam logic [31:0] PARAMS_VALUE = {7'd0, 9'(CELLS), 8'(STREAMS), 8'(NUM_FLOWS)};
  localparam logic [31:0] SWITCH_READ_MASK = 32'h807F_0F7F;
  // EGRESS_FULL follows the package's port counters, and the merge answers
  // it with its own code (msf_merge)
  localparam logic [2:0] RESP_EGRESS_FULL = 3'd6;
  localparam int CNT_EGRESS_FULL = PORT_COUNTERS;
  localparam int PORT_COUNT_WORDS = PORT_COUNTERS + 1;
  localparam int MERGE_CODES = 6;
  localparam int MERGE_COUNTERS = PORTS * MERGE_CODES;
  localparam int MERGE_INDEX_BITS = $clog2(MERGE_COUNTERS);
  localparam int FLOW_COUNTERS = 2 * NUM_FLOWS;
  localparam int FLOW_INDEX_BITS = $clog2(FLOW_COUNTERS);
  localparam int INGRESS_EVENTS = 5;
  localparam int INGRESS_COUNTER [INGRESS_EVENTS] = '{CNT_RX, CNT_MALFORMED, CNT_SHORT, CNT_OVERSIZE, CNT_ADMIT_DROP};
  localparam int MERGE_COUNTER [MERGE_CODES] = '{CNT_ACCEPTED, CNT_DUPLICATE, CNT_LATE, CNT_BAD_FLOW, CNT_NO_STREAM, CNT_EGRESS_FULL};

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ,
    FINISH,
    RELEASE
  } access_state_t;

  access_state_t state;
  logic          req_synced;
  logic [5:0]    settle_count;
  logic          settled;
  logic          busy_seen_synced;
  logic          accept;
  logic [11:0]   access_addr;
  logic [15:0]   access_value;
  logic          access_enable;
  logic          access_write;

  // Synchronize the request
  msf_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  // Hold off requests after a core reset
  // A reset can cut an acknowledge that the APB slave has already seen, and
  // the slave takes rdata two pclk cycles later. Waiting 32 cycles, more than
  // two pclk periods, keeps rdata unchanged until then.
  assign settled = settle_count[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // Hold the busy flag until the APB slave has seen it
  // A reset pulse can be shorter than a pclk period, so the flag stays up
  // after the registers have settled until the slave's copy comes back.
  msf_sync u_busy_seen_sync (
    .clk (clk),
    .d   (core_busy_seen),
    .q   (busy_seen_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b1;
    end else if (settled && busy_seen_synced) begin
      core_busy <= 1'b0;
    end
  end

  // Access sequence
  assign accept = state == IDLE && req_synced && settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= READ;
        end
        READ: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= RELEASE;
          ack <= 1'b1;
        end
        RELEASE: begin
          if (!req_synced) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Take the held access
  always_ff @(posedge clk) begin
    if (accept) begin
      access_addr <= addr;
      access_value <= wdata[15:0];
      access_enable <= wdata[31];
      access_write <= write;
    end
  end

  // Decode the address
  logic       aligned;
  logic [6:0] word;
  logic       hit_id;
  logic       hit_params;
  logic       hit_free;
  logic       hit_resync;
  logic       hit_timeout;
  logic       hit_hold;
  logic       hit_egress_drop;
  logic       hit_egress_cells;
  logic       hit_map;
  logic       hit_switch;
  logic       hit_sent;
  logic       hit_port;
  logic       hit_accepted;
  logic       hit_duplicate;
  logic       read_only;
  logic       writable;
  logic       decode_error;
  logic       write_now;

  assign aligned = access_addr[1:0] == 2'b00;
  assign word = access_addr[8:2];
  assign hit_id = access_addr == 12'h000;
  assign hit_params = access_addr == 12'h004;
  assign hit_free = access_addr == 12'h008;
  assign hit_resync = access_addr == 12'h010;
  assign hit_timeout = access_addr == 12'h014;
  assign hit_hold = access_addr == 12'h018;
  assign hit_egress_drop = aligned && access_addr[11:4] == 8'h02;
  assign hit_egress_cells = aligned && access_addr[11:4] == 8'h03;
  assign hit_map = aligned && access_addr[11:8] == 4'h1;
  assign hit_switch = aligned && access_addr[11:8] == 4'h2;
  assign hit_sent = aligned && access_addr[11:8] == 4'h3;
  assign hit_port = aligned && access_addr[11:8] == 4'h4 && access_addr[5:2] < 4'(PORT_COUNT_WORDS);
  assign hit_accepted = aligned && access_addr[11:9] == 3'b100 && 8'(word) < 8'(NUM_FLOWS);
  assign hit_duplicate = aligned && access_addr[11:9] == 3'b101 && 8'(word) < 8'(NUM_FLOWS);

  assign read_only = hit_id || hit_params || hit_free || hit_egress_drop || hit_egress_cells || hit_sent || hit_port
                     || hit_accepted || hit_duplicate;
  assign writable = hit_resync || hit_timeout || hit_hold || hit_map || hit_switch;
  assign decode_error = access_write ? !writable : !(read_only || writable);
  assign write_now = state == DECODE && access_write && writable;

  // Configuration registers
  // They share the counters' gated clock, which an accepted access opens for the cycle of its write.
  logic counter_clock;

  always_ff @(posedge counter_clock) begin
    if (!rst_n) begin
      resync_count <= 4'd4;
      switch_timeout <= 16'd4096;
      hold_limit <= 9'd64;
    end else begin
      if (write_now && hit_resync) begin
        resync_count <= access_value[3:0];
      end
      if (write_now && hit_timeout) begin
        switch_timeout <= access_value[15:0];
      end
      if (write_now && hit_hold) begin
        hold_limit <= access_value[8:0];
      end
    end
  end

  // Stream map and switch strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_map_we <= 1'b0;
      cfg_switch_we <= 1'b0;
    end else begin
      cfg_map_we <= write_now && hit_map;
      cfg_switch_we <= write_now && hit_switch;
    end
  end

  assign cfg_map_stream = access_addr[7:2];
  assign cfg_map_enable = access_enable;
  assign cfg_map_flow = access_value[6:0];
  assign cfg_switch_stream = access_addr[7:2];
  assign cfg_switch_flow = access_value[6:0];
  assign stat_stream = access_addr[7:2];

  // Readable copy of the stream maps
  logic [STREAMS-1:0]      map_enable;
  logic [STREAMS-1:0][6:0] map_flow;

  always_ff @(posedge counter_clock) begin
    if (!rst_n) begin
      map_enable <= '0;
      map_flow <= '0;
    end else if (write_now && hit_map) begin
      map_enable[access_addr[7:2]] <= access_enable;
      map_flow[access_addr[7:2]] <= access_value[6:0];
    end
  end

  // Counter clock
  // The gate opens in the cycle after an event arrives, and the event
  // registers are on the free-running clock, so no event is missed. The
  // counters clear on the second cycle of a reset, when the gate is open.
  logic reset_delayed_n;
  logic counter_clear;
  logic counter_activity;
  logic counter_clock_enable;
  logic merge_busy;
  logic flow_busy;
  logic [PORTS-1:0] sent_busy;

  always_ff @(posedge clk) begin
    reset_delayed_n <= rst_n;
  end

  assign counter_clear = !rst_n || !reset_delayed_n;
  assign counter_activity = (|ev_rx) || (|ev_malformed) || (|ev_short) || (|ev_oversize) || (|ev_admit_drop) || merge_ev_valid || (|sent_valid) || merge_busy || flow_busy || (|sent_busy)
                            || (|egress_drop) || accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clock_enable <= 1'b1;
    end else begin
      counter_clock_enable <= counter_activity || !reset_delayed_n;
    end
  end

  msf_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_clock_enable),
    .test_enable (scan_en),
    .gclk        (counter_clock)
  );

  // Ingress counters, one incrementer each
  logic [PORTS-1:0][INGRESS_EVENTS-1:0]                   ingress_event;
  logic [PORTS-1:0][INGRESS_EVENTS-1:0][COUNTER_BITS-1:0] ingress_counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_event <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        ingress_event[port] <= {ev_admit_drop[port], ev_oversize[port], ev_short[port], ev_malformed[port], ev_rx[port]};
      end
    end
  end

  always_ff @(posedge counter_clock) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < INGRESS_EVENTS; kind++) begin
        if (counter_clear) begin
          ingress_counts[port][kind] <= '0;
        end else if (ingress_event[port][kind]) begin
          ingress_counts[port][kind] <= ingress_counts[port][kind] + 1'b1;
        end
      end
    end
  end

  // Egress share drops, one incrementer per egress port
  // A packet can be left out of several ports in one cycle.
  logic [PORTS-1:0]                   egress_event;
  logic [PORTS-1:0][COUNTER_BITS-1:0] egress_drop_counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_event <= '0;
    end else begin
      egress_event <= egress_drop;
    end
  end

  always_ff @(posedge counter_clock) begin
    for (int port = 0; port < PORTS; port++) begin
      if (counter_clear) begin
        egress_drop_counts[port] <= '0;
      end else if (egress_event[port]) begin
        egress_drop_counts[port] <= egress_drop_counts[port] + 1'b1;
      end
    end
  end

  // Merge outcomes per port
  // Each code has a slot, and EGRESS_FULL takes the one after NO_STREAM.
  logic                                        merge_port_event;
  logic [2:0]                                  merge_port_slot;
  logic [MERGE_INDEX_BITS-1:0]                 merge_port_index;
  logic [MERGE_COUNTERS-1:0][COUNTER_BITS-1:0] merge_counts;

  assign merge_port_event = merge_ev_valid && (merge_ev_code <= RESP_NO_STREAM || merge_ev_code == RESP_EGRESS_FULL);
  assign merge_port_slot = (merge_ev_code == RESP_EGRESS_FULL) ? 3'd5 : merge_ev_code;
  assign merge_port_index = MERGE_INDEX_BITS'(merge_ev_port) * MERGE_INDEX_BITS'(MERGE_CODES) + MERGE_INDEX_BITS'(merge_port_slot);

  msf_csr_counters #(
    .COUNT (MERGE_COUNTERS)
  ) u_merge_counters (
    .clk         (clk),
    .gclk        (counter_clock),
    .rst_n       (rst_n),
    .clear       (counter_clear),
    .event_valid (merge_port_event),
    .event_index (merge_port_index),
    .busy        (merge_busy),
    .counts      (merge_counts)
  );

  // Accepted and duplicate packets per flow
  // One merge event per cycle, so both arrays share one incrementer.
  logic                                       flow_event;
  logic [FLOW_INDEX_BITS-1:0]                 flow_index;
  logic [FLOW_COUNTERS-1:0][COUNTER_BITS-1:0] flow_counts;
  logic [(1 << FLOW_INDEX_BITS)-1:0][COUNTER_BITS-1:0] flow_padded;

  assign flow_event = merge_ev_valid && (merge_ev_code == RESP_ACCEPT || merge_ev_code == RESP_DUPLICATE) && 8'(merge_ev_flow) < 8'(NUM_FLOWS);
  assign flow_index = merge_ev_code == RESP_DUPLICATE ? FLOW_INDEX_BITS'(merge_ev_flow) + FLOW_INDEX_BITS'(NUM_FLOWS) : FLOW_INDEX_BITS'(merge_ev_flow);

  msf_csr_counters #(
    .COUNT (FLOW_COUNTERS)
  ) u_flow_counters (
    .clk         (clk),
    .gclk        (counter_clock),
    .rst_n       (rst_n),
    .clear       (counter_clear),
    .event_valid (flow_event),
    .event_index (flow_index),
    .busy        (flow_busy),
    .counts      (flow_counts)
  );

  assign flow_padded = $bits(flow_padded)'(flow_counts);

  // Sent packets, one incrementer per egress port
  logic [PORTS-1:0][STREAMS_PER_PORT-1:0][COUNTER_BITS-1:0] sent_counts;

  for (genvar port = 0; port < PORTS; port++) begin : g_sent
    msf_csr_counters #(
      .COUNT (STREAMS_PER_PORT)
    ) u_sent_counters (
      .clk         (clk),
      .gclk        (counter_clock),
      .rst_n       (rst_n),
      .clear       (counter_clear),
      .event_valid (sent_valid[port]),
      .event_index (sent_stream[port]),
      .busy        (sent_busy[port]),
      .counts      (sent_counts[port])
    );
  end

  // Port counters in register order
  logic [PORTS-1:0][15:0][COUNTER_BITS-1:0] port_counts;

  always_comb begin
    port_counts = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < INGRESS_EVENTS; kind++) begin
        port_counts[port][INGRESS_COUNTER[kind]] = ingress_counts[port][kind];
      end
      for (int code = 0; code < MERGE_CODES; code++) begin
        port_counts[port][MERGE_COUNTER[code]] = merge_counts[port * MERGE_CODES + code];
      end
    end
  end

  // Register the read selects
  logic                       access_error;
  logic                       select_id;
  logic                       select_params;
  logic                       select_misc;
  logic                       select_switch;
  logic                       select_sent;
  logic                       select_port;
  logic                       select_flow;
  logic [FLOW_INDEX_BITS-1:0] flow_read_index;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      access_error <= decode_error;
      select_id <= !access_write && hit_id;
      select_params <= !access_write && hit_params;
      select_misc <= !access_write && (hit_free || hit_resync || hit_timeout || hit_hold || hit_egress_cells || hit_map);
      select_switch <= !access_write && hit_switch;
      select_sent <= !access_write && hit_sent;
      select_port <= !access_write && (hit_port || hit_egress_drop);
      select_flow <= !access_write && (hit_accepted || hit_duplicate);
      flow_read_index <= hit_duplicate ? FLOW_INDEX_BITS'(word) + FLOW_INDEX_BITS'(NUM_FLOWS) : FLOW_INDEX_BITS'(word);
    end
  end

  // Read the register groups
  // Only bit 31 and bits 15:0 of the small registers can be set. The
  // EGRESS_DROP counters share the read register of the port counters.
  logic [16:0] misc_value;
  logic [16:0] misc_word;
  logic [31:0] sent_word;
  logic [31:0] port_word;
  logic [31:0] flow_word;

  always_comb begin
    misc_value = '0;
    if (hit_free) begin
      misc_value = 17'(free_cells);
    end
    if (hit_resync) begin
      misc_value = 17'(resync_count);
    end
    if (hit_timeout) begin
      misc_value = 17'(switch_timeout);
    end
    if (hit_hold) begin
      misc_value = 17'(hold_limit);
    end
    if (hit_egress_cells) begin
      misc_value = 17'(egress_cells[access_addr[3:2]]);
    end
    if (hit_map) begin
      misc_value = {map_enable[access_addr[7:2]], 9'd0, map_flow[access_addr[7:2]]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      misc_word <= misc_value;
      sent_word <= sent_counts[access_addr[7:6]][access_addr[5:2]];
      port_word <= hit_egress_drop ? egress_drop_counts[access_addr[3:2]] : port_counts[access_addr[7:6]][access_addr[5:2]];
      flow_word <= flow_padded[flow_read_index];
    end
  end

  // Answer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_params) begin
      read_value = PARAMS_VALUE;
    end
    if (select_misc) begin
      read_value = {misc_word[16], 15'd0, misc_word[15:0]};
    end
    if (select_switch) begin
      read_value = stat_data & SWITCH_READ_MASK;
    end
    if (select_sent) begin
      read_value = sent_word;
    end
    if (select_port) begin
      read_value = port_word;
    end
    if (select_flow) begin
      read_value = flow_word;
    end
  end

  // The answer has no reset, so a core reset cannot change it while the
  // APB slave may be taking it.
  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      rdata <= access_error ? '0 : read_value;
      error <= access_error;
    end
  end

endmodule
