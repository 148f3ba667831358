// Seamless merge

module msf_merge
  import msf_pkg::*;
#(
  parameter int NUM_FLOWS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // requests from the ingress ports
  input  logic [PORTS-1:0]       mreq_valid,
  input  logic [PORTS-1:0][6:0]  mreq_flow,
  input  logic [PORTS-1:0][7:0]  mreq_cell,
  input  logic [PORTS-1:0][3:0]  mreq_cells,
  input  logic [PORTS-1:0]       minfo_valid,
  input  logic [PORTS-1:0][15:0] minfo_seq,
  input  logic [PORTS-1:0]       minfo_rai,
  input  logic [PORTS-1:0]       minfo_cancel,
  output logic [PORTS-1:0]       mresp_valid,
  output logic [PORTS-1:0][2:0]  mresp_code,

  // accepted packets to the switch controller
  output logic                   acc_valid,
  input  logic                   acc_ready,
  output logic [1:0]             acc_port,
  output logic [6:0]             acc_flow,
  output logic [7:0]             acc_cell,
  output logic [3:0]             acc_cells,
  output logic                   acc_rai,
  input  logic                   accr_valid,
  input  logic                   accr_drop,
  input  logic                   accr_full,

  // control and counters
  input  logic [3:0]             resync_count,
  output logic                   ev_valid,
  output logic [1:0]             ev_port,
  output logic [6:0]             ev_flow,
  output logic [2:0]             ev_code
);

  // Answer for a packet that only full egress ports would have read
  // msf_csr counts the same code as EGRESS_FULL.
  localparam logic [2:0] RESP_EGRESS_FULL = 3'd6;

  // Open requests, one per port
  logic [PORTS-1:0]       open_q;
  logic [PORTS-1:0][6:0]  flow_q;
  logic [PORTS-1:0][7:0]  cell_q;
  logic [PORTS-1:0][3:0]  cells_q;
  logic [PORTS-1:0]       info_q;
  logic [PORTS-1:0][15:0] seq_q;
  logic [PORTS-1:0]       rai_q;
  logic [PORTS-1:0]       cancel_q;
  logic [PORTS-1:0]       tried_q;
  logic [PORTS-1:0]       busy_q;

  // Merge this cycle's inputs into the open requests
  logic [PORTS-1:0]       known_flow;
  logic [PORTS-1:0]       post;
  logic [PORTS-1:0]       bad_flow;
  logic [PORTS-1:0]       open_now;
  logic [PORTS-1:0][6:0]  flow_now;
  logic [PORTS-1:0]       info_now;
  logic [PORTS-1:0]       cancel_now;
  logic [PORTS-1:0][15:0] seq_now;
  logic [PORTS-1:0]       rai_now;
  logic [PORTS-1:0]       busy_now;
  logic [PORTS-1:0]       tried_now;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      known_flow[port] = mreq_flow[port] < 7'(NUM_FLOWS);
      post[port] = mreq_valid[port] & known_flow[port];
      bad_flow[port] = mreq_valid[port] & !known_flow[port];
      open_now[port] = open_q[port] | post[port];
      flow_now[port] = open_q[port] ? flow_q[port] : mreq_flow[port];
      info_now[port] = open_q[port] & (info_q[port] | minfo_valid[port]);
      cancel_now[port] = open_q[port] & (info_q[port] ? cancel_q[port] : minfo_valid[port] & minfo_cancel[port]);
      seq_now[port] = info_q[port] ? seq_q[port] : minfo_seq[port];
      rai_now[port] = info_q[port] ? rai_q[port] : minfo_rai[port];
      busy_now[port] = open_q[port] & busy_q[port];
      tried_now[port] = open_q[port] & tried_q[port];
    end
  end

  // Pipeline registers of the read and decision stages (M, D)
  logic        m_valid;
  logic [1:0]  m_port;
  logic [6:0]  m_flow;
  logic        d_valid;
  logic [1:0]  d_port;
  logic [6:0]  d_flow;
  logic        d_entry_valid;
  logic [63:0] d_entry;
  logic [15:0] d_seq;

  // Decision result (W) and write-back buffer
  logic        w_valid;
  logic [1:0]  w_port;
  logic [6:0]  w_flow;
  logic        w_write;
  logic [63:0] w_entry;
  logic        w_accept;
  logic        w_late;
  logic        w_rai;
  logic        buffer_hit;
  logic [63:0] buffer_entry;
  logic        buffer_full;
  logic        drain_valid;
  logic [6:0]  drain_flow;
  logic [63:0] drain_entry;

  // Grant one read per cycle, round-robin (R)
  // A flow read in the previous cycle is skipped, because its decision is
  // still in D when this read is forwarded in M. A full buffer gives the
  // cycle to a drain, because W can insert in the same cycle.
  logic [PORTS-1:0] eligible;
  logic [1:0]       pointer;
  logic [1:0]       grant_port;
  logic             grant;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      eligible[port] = open_now[port] & !busy_now[port] & !cancel_now[port]
                     & (!tried_now[port] | info_now[port])
                     & !(m_valid & (m_flow == flow_now[port]))
                     & !buffer_full;
    end
  end

  always_comb begin
    grant = 1'b0;
    grant_port = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (eligible[2'(pointer + 2'(offset))]) begin
        grant = 1'b1;
        grant_port = 2'(pointer + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (grant) begin
      pointer <= grant_port + 2'd1;
    end
  end

  // Read first, and write back only in a free cycle
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_read_data;
  logic        drain;

  assign drain = !grant & drain_valid;
  assign ram_enable = grant | drain;
  assign ram_write = drain;
  assign ram_address = grant ? flow_now[grant_port] : drain_flow;

  msf_flow_ram u_flow_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (drain_entry),
    .read_data  (ram_read_data)
  );

  // Register the request (M)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      m_port <= grant_port;
      m_flow <= flow_now[grant_port];
    end
  end

  // Forward the newest entry of the flow (M)
  // The SRAM output is used in the cycle after the read and registered with
  // the forwarded value, so the compare in D starts from flip-flops.
  logic [NUM_FLOWS-1:0] flow_valid_q;
  logic                 stored_valid;
  logic                 w_hit;

  always_comb begin
    stored_valid = 1'b0;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      if (m_flow == 7'(flow)) begin
        stored_valid = flow_valid_q[flow];
      end
    end
  end

  assign w_hit = w_valid & w_write & (w_flow == m_flow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= m_valid;
    end
  end

  // Take the sequence number one cycle ahead of the info
  // An ingress shows it from beat 1 on, and a request with its info in D
  // had beat 1 in the port register by M at the latest.
  always_ff @(posedge clk) begin
    if (m_valid) begin
      d_port <= m_port;
      d_flow <= m_flow;
      d_entry_valid <= w_hit | stored_valid;
      d_entry <= w_hit ? w_entry : (buffer_hit ? buffer_entry : ram_read_data);
      d_seq <= seq_now[m_port];
    end
  end

  // Decide (D) and register the result (W)
  logic d_info;
  logic d_cancel;
  logic d_decide;

  assign d_info = info_now[d_port];
  assign d_cancel = cancel_now[d_port];
  assign d_decide = d_valid & d_info & !d_cancel;

  msf_merge_decide u_decide (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (d_valid),
    .valid         (d_decide),
    .port          (d_port),
    .flow          (d_flow),
    .entry_valid   (d_entry_valid),
    .entry         (d_entry),
    .seq           (d_seq),
    .rai           (rai_now[d_port]),
    .resync_count  (resync_count),
    .result_valid  (w_valid),
    .result_port   (w_port),
    .result_flow   (w_flow),
    .result_write  (w_write),
    .result_entry  (w_entry),
    .result_accept (w_accept),
    .result_late   (w_late),
    .result_rai    (w_rai)
  );

  msf_merge_writeback u_writeback (
    .clk          (clk),
    .rst_n        (rst_n),
    .insert       (w_valid & w_write),
    .insert_flow  (w_flow),
    .insert_entry (w_entry),
    .lookup_flow  (m_flow),
    .lookup_hit   (buffer_hit),
    .lookup_entry (buffer_entry),
    .read_valid   (m_valid),
    .read_flow    (m_flow),
    .drain        (drain),
    .drain_valid  (drain_valid),
    .drain_flow   (drain_flow),
    .drain_entry  (drain_entry),
    .full         (buffer_full)
  );

  // Mark an entry valid at its first write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_valid_q <= '0;
    end else begin
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        if (w_valid && w_write && w_flow == 7'(flow)) begin
          flow_valid_q[flow] <= 1'b1;
        end
      end
    end
  end

  // Answer a cancel at D in the pipeline, at once otherwise
  logic [PORTS-1:0] cancel_answer;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      cancel_answer[port] = cancel_now[port] & !busy_now[port];
      if (d_valid && d_port == 2'(port) && d_info && d_cancel) begin
        cancel_answer[port] = 1'b1;
      end
    end
  end

  // Update the requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (cancel_answer[port] || (w_valid && w_port == 2'(port))) begin
          open_q[port] <= 1'b0;
        end else if (post[port]) begin
          open_q[port] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!open_q[port]) begin
        flow_q[port] <= mreq_flow[port];
        cell_q[port] <= mreq_cell[port];
        cells_q[port] <= mreq_cells[port];
      end
      if (post[port]) begin
        info_q[port] <= 1'b0;
      end else if (open_q[port] && minfo_valid[port]) begin
        info_q[port] <= 1'b1;
        seq_q[port] <= minfo_seq[port];
        rai_q[port] <= minfo_rai[port];
        cancel_q[port] <= minfo_cancel[port];
      end
      if (grant && grant_port == 2'(port)) begin
        tried_q[port] <= 1'b1;
        busy_q[port] <= 1'b1;
      end else if (post[port]) begin
        tried_q[port] <= 1'b0;
        busy_q[port] <= 1'b0;
      end else if (d_valid && d_port == 2'(port) && !d_info) begin
        busy_q[port] <= 1'b0;
      end
    end
  end

  // Hand accepted packets to the switch controller and wait for its answers
  // A packet in W goes straight out when the queue is empty, and is queued
  // only when it is not taken at once.
  logic        w_offer;
  logic [21:0] w_data;
  logic        accepted_pop;
  logic        accepted_push;
  logic [21:0] accepted_data;
  logic        accepted_valid;
  logic [21:0] offer_data;
  logic        transfer;
  logic        pending_valid;
  logic [8:0]  pending_data;

  assign w_offer = w_valid & w_accept;
  assign w_data = {w_port, w_flow, cell_q[w_port], cells_q[w_port], w_rai};
  assign transfer = acc_valid & acc_ready;
  assign accepted_pop = accepted_valid & acc_ready;
  assign accepted_push = w_offer & !(!accepted_valid & acc_ready);

  msf_merge_queue #(
    .WIDTH (22),
    .DEPTH (PORTS)
  ) u_accepted (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accepted_push),
    .push_data (w_data),
    .pop       (accepted_pop),
    .valid     (accepted_valid),
    .data      (accepted_data)
  );

  assign acc_valid = accepted_valid | w_offer;
  assign offer_data = accepted_valid ? accepted_data : w_data;
  assign acc_port = offer_data[21:20];
  assign acc_flow = offer_data[19:13];
  assign acc_cell = offer_data[12:5];
  assign acc_cells = offer_data[4:1];
  assign acc_rai = offer_data[0];

  msf_merge_queue #(
    .WIDTH (9),
    .DEPTH (PORTS)
  ) u_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (transfer),
    .push_data ({acc_port, acc_flow}),
    .pop       (accr_valid),
    .valid     (pending_valid),
    .data      (pending_data)
  );

  // Hold each answer that carries an event, one per port, and send one a
  // cycle with its event. A port posts its next request only after its
  // answer, so its event can never be overwritten.
  logic [PORTS-1:0]      answer_q;
  logic [PORTS-1:0][2:0] answer_code_q;
  logic [PORTS-1:0][6:0] answer_flow_q;
  logic [1:0]            answer_pointer;
  logic [1:0]            answer_port;
  logic                  answer_send;

  always_comb begin
    answer_send = 1'b0;
    answer_port = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (answer_q[2'(answer_pointer + 2'(offset))]) begin
        answer_send = 1'b1;
        answer_port = 2'(answer_pointer + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= '0;
      answer_pointer <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (bad_flow[port]) begin
          answer_q[port] <= 1'b1;
        end else if (w_valid && !w_accept && w_port == 2'(port)) begin
          answer_q[port] <= 1'b1;
        end else if (pending_valid && accr_valid && pending_data[8:7] == 2'(port)) begin
          answer_q[port] <= 1'b1;
        end else if (answer_send && answer_port == 2'(port)) begin
          answer_q[port] <= 1'b0;
        end
      end
      if (answer_send) begin
        answer_pointer <= answer_port + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (bad_flow[port]) begin
        answer_code_q[port] <= RESP_BAD_FLOW;
        answer_flow_q[port] <= mreq_flow[port];
      end else if (w_valid && !w_accept && w_port == 2'(port)) begin
        answer_code_q[port] <= w_late ? RESP_LATE : RESP_DUPLICATE;
        answer_flow_q[port] <= w_flow;
      end else if (pending_valid && accr_valid && pending_data[8:7] == 2'(port)) begin
        answer_code_q[port] <= accr_drop ? (accr_full ? RESP_EGRESS_FULL : RESP_NO_STREAM) : RESP_ACCEPT;
        answer_flow_q[port] <= pending_data[6:0];
      end
    end
  end

  // Send the answers and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mresp_valid <= '0;
      mresp_code <= '0;
      ev_valid <= 1'b0;
      ev_port <= '0;
      ev_flow <= '0;
      ev_code <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        mresp_valid[port] <= cancel_answer[port] | (answer_send & (answer_port == 2'(port)));
        mresp_code[port] <= cancel_answer[port] ? RESP_CANCEL : answer_code_q[port];
      end
      ev_valid <= answer_send;
      ev_port <= answer_port;
      ev_flow <= answer_flow_q[answer_port];
      ev_code <= answer_code_q[answer_port];
    end
  end

endmodule
