// Ingress parser and writer

module msf_ingress
  import msf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         rst_pin_n,

  // stream in
  input  logic [127:0] s_tdata,
  input  logic [15:0]  s_tkeep,
  input  logic         s_tlast,
  input  logic [6:0]   s_tuser,
  input  logic         s_tvalid,
  output logic         s_tready,

  // buffer writes
  input  logic [2:0]   slot,
  output logic         wr_valid,
  output logic [7:0]   wr_cell,
  output logic [127:0] wr_data,

  // cells and admission
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_cell,
  output logic         alloc_take,
  input  logic         admit_ok,
  output logic         pkt_start,
  output logic         pkt_end,

  // descriptors and releases
  output logic         desc_we,
  output logic [7:0]   desc_cell,
  output cell_desc_t   desc_data,
  output logic         rel_valid,
  output logic [7:0]   rel_cell,
  input  logic         rel_room,

  // merge
  output logic         mreq_valid,
  output logic [6:0]   mreq_flow,
  output logic [7:0]   mreq_cell,
  output logic [3:0]   mreq_cells,
  output logic         minfo_valid,
  output logic [15:0]  minfo_seq,
  output logic         minfo_rai,
  output logic         minfo_cancel,
  input  logic         mresp_valid,
  input  logic [2:0]   mresp_code,

  // events
  output logic         ev_rx,
  output logic         ev_malformed,
  output logic         ev_short,
  output logic         ev_oversize,
  output logic         ev_admit_drop
);

  typedef enum logic [1:0] {
    RESYNC,
    HEAD,
    WRITE,
    SKIP
  } state_t;

  // A write decided now reaches the bank in the next cycle
  localparam logic [2:0] BANK_OFFSET = 3'(PORT + 1);

  // Register the port on the free-running clock
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [6:0]   beat_user;
  logic         beat_take;
  logic         port_busy;

  msf_ingress_port u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_pin_n   (rst_pin_n),
    .test_mode   (test_mode),
    .s_tdata     (s_tdata),
    .s_tkeep     (s_tkeep),
    .s_tlast     (s_tlast),
    .s_tuser     (s_tuser),
    .s_tvalid    (s_tvalid),
    .s_tready    (s_tready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_keep   (beat_keep),
    .beat_last   (beat_last),
    .beat_user   (beat_user),
    .beat_take   (beat_take),
    .busy        (port_busy)
  );

  // Gate the clock of the rest
  // The enable also follows the synchronized reset, so the gated logic is
  // clocked through every core reset that lasts two cycles or more. The
  // reset pin is left out to keep it off every register.
  logic gate_enable;
  logic gclk;
  logic logic_busy;

  always_ff @(posedge clk) begin
    gate_enable <= port_busy | logic_busy | !rst_n;
  end

  msf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Extract the header fields
  logic        header_ok;
  logic [15:0] total_length;
  logic [3:0]  length_cells;
  logic        version_ok;
  logic        plain_rtp;
  logic [15:0] beat_seq;
  logic        access_point;
  logic [3:0]  keep_bytes;

  assign header_ok = (beat_data[7:0] == 8'h45) & (beat_data[79:72] == 8'd17);
  assign total_length = {beat_data[23:16], beat_data[31:24]};
  assign version_ok = (beat_data[103:102] == 2'd2);
  assign plain_rtp = (beat_data[100:96] == 5'd0);
  assign beat_seq = {beat_data[119:112], beat_data[127:120]};
  assign access_point = (beat_data[71:64] == 8'h47) & beat_data[93] & (beat_data[103:96] != 8'd0) & beat_data[110];

  // Round the length up to cells
  always_comb begin
    if (total_length > 16'd1536) begin
      length_cells = 4'd12;
    end else begin
      length_cells = total_length[10:7] + {3'd0, total_length[6:0] != 7'd0};
    end
  end

  // Count the bytes of the last beat
  always_comb begin
    keep_bytes = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (beat_keep[i]) begin
        keep_bytes = 4'(i);
      end
    end
  end

  // Decide on the beat in the port register
  state_t      state_q;
  state_t      state_next;
  logic        req_open_q;
  logic        rel_wait_q;
  logic [7:0]  cell_q;
  logic [3:0]  cell_index_q;
  logic [2:0]  beat_in_cell_q;
  logic [2:0]  expect_slot_q;
  logic        closed;
  logic        slot_match;
  logic        cell_start;
  logic        cell_full;
  logic        need_cell;
  logic        cut;
  logic        head_go;
  logic        write_go;
  logic        drain_go;
  logic        start;

  assign closed = !req_open_q & !rel_wait_q;
  assign slot_match = (slot == expect_slot_q);
  assign cell_start = (beat_in_cell_q == 3'd0);
  assign cell_full = (beat_in_cell_q == 3'd7);
  assign need_cell = cell_full & !beat_last & (cell_index_q != 4'd11);
  assign cut = cell_full & !beat_last & (cell_index_q == 4'd11);

  assign head_go = beat_valid & (state_q == HEAD) & closed & (!admit_ok | alloc_valid);
  assign write_go = beat_valid & (state_q == WRITE) & (cell_start | slot_match) & (!need_cell | alloc_valid);
  assign drain_go = beat_valid & ((state_q == RESYNC) | (state_q == SKIP));
  assign start = head_go & admit_ok;

  assign beat_take = head_go | write_go | drain_go;
  assign alloc_take = start | (write_go & need_cell);

  // Take the merge answer
  logic drop;
  logic cancel;

  assign drop = mresp_valid & req_open_q & (mresp_code != RESP_ACCEPT);
  assign cancel = mresp_valid & req_open_q & (mresp_code == RESP_CANCEL);

  // Step the packet state
  always_comb begin
    state_next = state_q;
    case (state_q)
      RESYNC: begin
        if (drain_go & beat_last) begin
          state_next = HEAD;
        end
      end
      HEAD: begin
        if (head_go & !beat_last) begin
          state_next = admit_ok ? WRITE : SKIP;
        end
      end
      WRITE: begin
        if (write_go & beat_last) begin
          state_next = HEAD;
        end else if ((write_go & cut) | drop) begin
          state_next = SKIP;
        end
      end
      default: begin
        if (drain_go & beat_last) begin
          state_next = HEAD;
        end
      end
    endcase
  end

  // Track the request, the info and the release
  logic info_owed_q;
  logic stop_q;
  logic single_q;
  logic minfo_fire;
  logic release_now;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state_q <= RESYNC;
      req_open_q <= 1'b0;
      info_owed_q <= 1'b0;
      rel_wait_q <= 1'b0;
      stop_q <= 1'b0;
      single_q <= 1'b0;
    end else begin
      state_q <= state_next;
      stop_q <= (state_q == WRITE) & drop & !(write_go & (beat_last | cut));
      single_q <= start & beat_last;

      if (start) begin
        req_open_q <= 1'b1;
      end else if (mresp_valid) begin
        req_open_q <= 1'b0;
      end

      if (start) begin
        info_owed_q <= 1'b1;
      end else if (minfo_fire | single_q) begin
        info_owed_q <= 1'b0;
      end

      if (drop) begin
        rel_wait_q <= 1'b1;
      end else if (release_now) begin
        rel_wait_q <= 1'b0;
      end
    end
  end

  // Follow the cell of the next beat
  logic [7:0] first_cell_q;
  logic [2:0] start_bank_q;
  logic [2:0] write_bank;
  logic       cell_end;
  logic       open_q;

  assign write_bank = slot + BANK_OFFSET;
  assign cell_end = cell_full | beat_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (start) begin
      open_q <= !beat_last;
    end else if (write_go) begin
      open_q <= !cell_end | need_cell;
    end else if (stop_q) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      first_cell_q <= alloc_cell;
      cell_q <= alloc_cell;
      cell_index_q <= 4'd0;
      beat_in_cell_q <= 3'd1;
      start_bank_q <= write_bank;
      expect_slot_q <= slot + 3'd1;
    end else if (write_go) begin
      beat_in_cell_q <= beat_in_cell_q + 3'd1;
      expect_slot_q <= slot + 3'd1;
      if (cell_start) begin
        start_bank_q <= write_bank;
      end
      if (need_cell) begin
        cell_q <= alloc_cell;
        cell_index_q <= cell_index_q + 4'd1;
      end
    end
  end

  // Write the beat into its bank
  // Data and cell load in every cycle, so the decision drives only the
  // valid bit.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= start | write_go;
    end
  end

  always_ff @(posedge gclk) begin
    wr_data <= beat_data;
    wr_cell <= (state_q == HEAD) ? alloc_cell : cell_q;
  end

  // Stage the descriptor of a finished cell
  // A stop after a drop closes the open cell. A cell that was taken but got
  // no beat is closed as a one-beat last cell, so that the release walk
  // frees it with the rest of the chain.
  logic       stage_valid_q;
  logic [7:0] stage_cell_q;
  cell_desc_t stage_desc_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= (start & beat_last) | (write_go & cell_end) | (stop_q & open_q);
    end
  end

  always_ff @(posedge gclk) begin
    if (stop_q) begin
      stage_cell_q <= cell_q;
      stage_desc_q.next_cell <= 8'd0;
      stage_desc_q.start_bank <= start_bank_q;
      stage_desc_q.last_beat <= cell_start ? 3'd0 : beat_in_cell_q - 3'd1;
      stage_desc_q.last_bytes <= 4'd15;
      stage_desc_q.first <= (cell_index_q == 4'd0);
      stage_desc_q.last <= 1'b1;
    end else if (state_q == HEAD) begin
      stage_cell_q <= alloc_cell;
      stage_desc_q.next_cell <= 8'd0;
      stage_desc_q.start_bank <= write_bank;
      stage_desc_q.last_beat <= 3'd0;
      stage_desc_q.last_bytes <= keep_bytes;
      stage_desc_q.first <= 1'b1;
      stage_desc_q.last <= 1'b1;
    end else begin
      stage_cell_q <= cell_q;
      stage_desc_q.next_cell <= alloc_cell;
      stage_desc_q.start_bank <= cell_start ? write_bank : start_bank_q;
      stage_desc_q.last_beat <= beat_in_cell_q;
      stage_desc_q.last_bytes <= beat_last ? keep_bytes : 4'd15;
      stage_desc_q.first <= (cell_index_q == 4'd0);
      stage_desc_q.last <= beat_last | cut;
    end
  end

  // Write the descriptor a cycle after the cell's last beat
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      desc_we <= 1'b0;
    end else begin
      desc_we <= stage_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid_q) begin
      desc_cell <= stage_cell_q;
      desc_data <= stage_desc_q;
    end
  end

  // Release a dropped packet
  // The release waits until the last descriptor is written and the release
  // queue has room. The next packet waits for the release, so releases come
  // at least five cycles apart.
  assign release_now = rel_wait_q & !open_q & !stage_valid_q & !desc_we & rel_room;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= release_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (release_now) begin
      rel_cell <= first_cell_q;
    end
  end

  // Post the merge request with beat 0
  // The request leaves the port register without a flip-flop, so that the
  // merge can read the flow table in the same cycle.
  assign mreq_valid = start;
  assign mreq_flow = beat_user;
  assign mreq_cell = alloc_cell;
  assign mreq_cells = length_cells;

  // Count the beats of the header
  // The info is sent while beat 2 waits in the port register, before it is
  // taken, so a slot stall does not delay the decision.
  logic [1:0] packet_beat_q;
  logic       body_go;
  logic       body_beat;

  assign body_go = write_go | drain_go;
  assign body_beat = beat_valid & ((state_q == WRITE) | (state_q == SKIP));
  assign minfo_fire = body_beat & info_owed_q & ((packet_beat_q == 2'd2) | ((packet_beat_q == 2'd1) & beat_last));

  always_ff @(posedge gclk) begin
    if (head_go) begin
      packet_beat_q <= 2'd1;
    end else if (body_go & (packet_beat_q != 2'd3)) begin
      packet_beat_q <= packet_beat_q + 2'd1;
    end
  end

  // Keep the checks and fields of beats 0 and 1
  // Beat 1 is loaded for as long as it waits in the port register, which
  // keeps the take decision off these enables.
  logic        beat_one;
  logic [15:0] seq_q;
  logic        plain_q;
  logic        bad_q;
  logic        short_q;

  assign beat_one = body_beat & (packet_beat_q == 2'd1);

  always_ff @(posedge gclk) begin
    if (start) begin
      bad_q <= !header_ok;
    end else if (beat_one) begin
      bad_q <= bad_q | !version_ok;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_one) begin
      seq_q <= beat_seq;
      plain_q <= plain_rtp;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      short_q <= 1'b0;
    end else if (single_q | (minfo_fire & beat_last)) begin
      short_q <= 1'b1;
    end
  end

  // Send the sequence number and access point with beat 2
  // A packet that ends on beat 0 sends its cancel one cycle after the
  // request, so the two never meet in one cycle. The sequence number is
  // shown from beat 1 on, because the merge takes it one cycle before the
  // info.
  assign minfo_valid = minfo_fire | single_q;
  assign minfo_seq = beat_one ? beat_seq : seq_q;
  assign minfo_rai = plain_q & access_point;
  assign minfo_cancel = single_q | beat_last | bad_q;

  // Open and close the reservation
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pkt_start <= 1'b0;
      pkt_end <= 1'b0;
    end else begin
      pkt_start <= start;
      pkt_end <= (write_go & (beat_last | cut)) | stop_q | single_q;
    end
  end

  // Count the events
  // Short and malformed packets are counted when the merge confirms the
  // cancel, because a packet that it answered first is counted there.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ev_rx <= 1'b0;
      ev_admit_drop <= 1'b0;
      ev_oversize <= 1'b0;
      ev_short <= 1'b0;
      ev_malformed <= 1'b0;
    end else begin
      ev_rx <= head_go;
      ev_admit_drop <= head_go & !admit_ok;
      ev_oversize <= write_go & cut;
      ev_short <= cancel & short_q;
      ev_malformed <= cancel & !short_q & bad_q;
    end
  end

  // Keep the clock while anything is under way
  assign logic_busy = (state_q == WRITE) | (state_q == SKIP) | req_open_q | info_owed_q | rel_wait_q
                    | open_q | stop_q | single_q | stage_valid_q | desc_we | wr_valid | rel_valid
                    | pkt_start | pkt_end
                    | ev_rx | ev_admit_drop | ev_oversize | ev_short | ev_malformed;

endmodule
