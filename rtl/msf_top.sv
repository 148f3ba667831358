// Hackberry-MSF fabric slice

module msf_top
  import msf_pkg::*;
#(
  parameter int NUM_FLOWS = 32
) (
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ingress 0
  input  logic [127:0] s0_axis_tdata,
  input  logic [15:0]  s0_axis_tkeep,
  input  logic         s0_axis_tlast,
  input  logic [6:0]   s0_axis_tuser,
  input  logic         s0_axis_tvalid,
  output logic         s0_axis_tready,

  // ingress 1
  input  logic [127:0] s1_axis_tdata,
  input  logic [15:0]  s1_axis_tkeep,
  input  logic         s1_axis_tlast,
  input  logic [6:0]   s1_axis_tuser,
  input  logic         s1_axis_tvalid,
  output logic         s1_axis_tready,

  // ingress 2
  input  logic [127:0] s2_axis_tdata,
  input  logic [15:0]  s2_axis_tkeep,
  input  logic         s2_axis_tlast,
  input  logic [6:0]   s2_axis_tuser,
  input  logic         s2_axis_tvalid,
  output logic         s2_axis_tready,

  // ingress 3
  input  logic [127:0] s3_axis_tdata,
  input  logic [15:0]  s3_axis_tkeep,
  input  logic         s3_axis_tlast,
  input  logic [6:0]   s3_axis_tuser,
  input  logic         s3_axis_tvalid,
  output logic         s3_axis_tready,

  // egress 0
  output logic [127:0] m0_axis_tdata,
  output logic [15:0]  m0_axis_tkeep,
  output logic         m0_axis_tlast,
  output logic [3:0]   m0_axis_tuser,
  output logic         m0_axis_tvalid,
  input  logic         m0_axis_tready,

  // egress 1
  output logic [127:0] m1_axis_tdata,
  output logic [15:0]  m1_axis_tkeep,
  output logic         m1_axis_tlast,
  output logic [3:0]   m1_axis_tuser,
  output logic         m1_axis_tvalid,
  input  logic         m1_axis_tready,

  // egress 2
  output logic [127:0] m2_axis_tdata,
  output logic [15:0]  m2_axis_tkeep,
  output logic         m2_axis_tlast,
  output logic [3:0]   m2_axis_tuser,
  output logic         m2_axis_tvalid,
  input  logic         m2_axis_tready,

  // egress 3
  output logic [127:0] m3_axis_tdata,
  output logic [15:0]  m3_axis_tkeep,
  output logic         m3_axis_tlast,
  output logic [3:0]   m3_axis_tuser,
  output logic         m3_axis_tvalid,
  input  logic         m3_axis_tready,

  // APB3
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  // Resets
  logic rst_core_n;
  logic rst_apb_n;
  logic core_port_enable;
  logic apb_port_enable;

  msf_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_core_n),
    .port_enable (core_port_enable)
  );

  msf_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_in_n    (presetn),
    .test_mode   (test_mode),
    .rst_out_n   (rst_apb_n),
    .port_enable (apb_port_enable)
  );

  // Full reset, both domains at once
  logic apb_reset_seen_n;
  logic full_reset;

  msf_reset_sync u_apb_reset_core (
    .clk         (clk),
    .rst_in_n    (presetn),
    .test_mode   (test_mode),
    .rst_out_n   (apb_reset_seen_n),
    .port_enable ()
  );

  assign full_reset = !rst_core_n && !apb_reset_seen_n;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Ingress ports as arrays
  logic [PORTS-1:0][127:0] s_tdata;
  logic [PORTS-1:0][15:0]  s_tkeep;
  logic [PORTS-1:0]        s_tlast;
  logic [PORTS-1:0][6:0]   s_tuser;
  logic [PORTS-1:0]        s_tvalid;
  logic [PORTS-1:0]        s_tready;

  assign s_tdata = {s3_axis_tdata, s2_axis_tdata, s1_axis_tdata, s0_axis_tdata};
  assign s_tkeep = {s3_axis_tkeep, s2_axis_tkeep, s1_axis_tkeep, s0_axis_tkeep};
  assign s_tlast = {s3_axis_tlast, s2_axis_tlast, s1_axis_tlast, s0_axis_tlast};
  assign s_tuser = {s3_axis_tuser, s2_axis_tuser, s1_axis_tuser, s0_axis_tuser};
  assign s_tvalid = {s3_axis_tvalid, s2_axis_tvalid, s1_axis_tvalid, s0_axis_tvalid};
  assign s0_axis_tready = s_tready[0];
  assign s1_axis_tready = s_tready[1];
  assign s2_axis_tready = s_tready[2];
  assign s3_axis_tready = s_tready[3];

  // Egress ports as arrays
  logic [PORTS-1:0][127:0] m_tdata;
  logic [PORTS-1:0][15:0]  m_tkeep;
  logic [PORTS-1:0]        m_tlast;
  logic [PORTS-1:0][3:0]   m_tuser;
  logic [PORTS-1:0]        m_tvalid;
  logic [PORTS-1:0]        m_tready;

  assign m0_axis_tdata = m_tdata[0];
  assign m1_axis_tdata = m_tdata[1];
  assign m2_axis_tdata = m_tdata[2];
  assign m3_axis_tdata = m_tdata[3];
  assign m0_axis_tkeep = m_tkeep[0];
  assign m1_axis_tkeep = m_tkeep[1];
  assign m2_axis_tkeep = m_tkeep[2];
  assign m3_axis_tkeep = m_tkeep[3];
  assign m0_axis_tlast = m_tlast[0];
  assign m1_axis_tlast = m_tlast[1];
  assign m2_axis_tlast = m_tlast[2];
  assign m3_axis_tlast = m_tlast[3];
  assign m0_axis_tuser = m_tuser[0];
  assign m1_axis_tuser = m_tuser[1];
  assign m2_axis_tuser = m_tuser[2];
  assign m3_axis_tuser = m_tuser[3];
  assign m0_axis_tvalid = m_tvalid[0];
  assign m1_axis_tvalid = m_tvalid[1];
  assign m2_axis_tvalid = m_tvalid[2];
  assign m3_axis_tvalid = m_tvalid[3];
  assign m_tready = {m3_axis_tready, m2_axis_tready, m1_axis_tready, m0_axis_tready};

  // Writers to the buffer
  logic [2:0]               slot;
  logic [PORTS-1:0]         wr_valid;
  logic [PORTS-1:0][7:0]    wr_cell;
  logic [PORTS-1:0][127:0]  wr_data;

  // Cell allocation and admission
  logic [PORTS-1:0]         alloc_valid;
  logic [PORTS-1:0][7:0]    alloc_cell;
  logic [PORTS-1:0]         alloc_take;
  logic [PORTS-1:0]         admit_ok;
  logic [PORTS-1:0]         pkt_start;
  logic [PORTS-1:0]         pkt_end;

  // Descriptor writes and releases from the writers
  logic [PORTS-1:0]         desc_we;
  logic [PORTS-1:0][7:0]    desc_cell;
  cell_desc_t [PORTS-1:0]   desc_data;
  logic [PORTS-1:0]         rel_valid;
  logic [PORTS-1:0][7:0]    rel_cell;
  logic [PORTS-1:0]         rel_room;

  // Merge requests
  logic [PORTS-1:0]         mreq_valid;
  logic [PORTS-1:0][6:0]    mreq_flow;
  logic [PORTS-1:0][7:0]    mreq_cell;
  logic [PORTS-1:0][3:0]    mreq_cells;
  logic [PORTS-1:0]         minfo_valid;
  logic [PORTS-1:0][15:0]   minfo_seq;
  logic [PORTS-1:0]         minfo_rai;
  logic [PORTS-1:0]         minfo_cancel;
  logic [PORTS-1:0]         mresp_valid;
  logic [PORTS-1:0][2:0]    mresp_code;

  // Ingress events
  logic [PORTS-1:0]         ev_rx;
  logic [PORTS-1:0]         ev_malformed;
  logic [PORTS-1:0]         ev_short;
  logic [PORTS-1:0]         ev_oversize;
  logic [PORTS-1:0]         ev_admit_drop;

  // Accepted packets into the switch controller
  logic                     acc_valid;
  logic                     acc_ready;
  logic [1:0]               acc_port;
  logic [6:0]               acc_flow;
  logic [7:0]               acc_cell;
  logic [3:0]               acc_cells;
  logic                     acc_rai;
  logic                     accr_valid;
  logic                     accr_drop;
  logic                     accr_full;

  // Merge events
  logic                     merge_ev_valid;
  logic [1:0]               merge_ev_port;
  logic [6:0]               merge_ev_flow;
  logic [2:0]               merge_ev_code;

  // Packets to the egress ports
  logic [PORTS-1:0]         pkt_valid;
  logic [PORTS-1:0][7:0]    pkt_cell;
  logic [PORTS-1:0][3:0]    pkt_stream;
  logic [PORTS-1:0]         pkt_take;
  logic [PORTS-1:0]         pkt_done_valid;
  logic [PORTS-1:0][7:0]    pkt_done_cell;
  logic [PORTS-1:0]         pkt_done_room;
  logic [PORTS-1:0]         sent_valid;
  logic [PORTS-1:0][3:0]    sent_stream;

  // Descriptor reads by the egress ports
  logic [PORTS-1:0]         dreq_valid;
  logic [PORTS-1:0][7:0]    dreq_cell;
  logic [PORTS-1:0]         dresp_valid;
  cell_desc_t [PORTS-1:0]   dresp_desc;
  logic [PORTS-1:0]         dresp_complete;

  // Egress share, from the switch controller to the registers
  logic [PORTS-1:0]         egress_drop;
  logic [PORTS-1:0][5:0]    egress_cells;
  logic [PORTS-1:0][4:0]    order_depth;

  // Packet releases from the switch controller
  logic                     sw_rel_valid;
  logic [7:0]               sw_rel_cell;
  logic                     sw_rel_ready;

  // Reads from the buffer
  logic [PORTS-1:0][3:0]             rd_need;
  logic [PORTS-1:0][3:0][7:0]        rd_need_cell;
  logic [PORTS-1:0][3:0][3:0]        rd_need_older;
  logic [PORTS-1:0]                  rd_start;
  logic [PORTS-1:0][BANKS-1:0]       rd_grant;
  logic [3:0]                        rd_read;
  logic [3:0][7:0]                   rd_read_cell;
  logic [PORTS-1:0][3:0]             rd_join;
  logic [PORTS-1:0]                  rd_data_valid;
  logic [PORTS-1:0][127:0]           rd_data;

  // Control registers
  logic [3:0]               resync_count;
  logic [15:0]              switch_timeout;
  logic [8:0]               hold_limit;
  logic                     cfg_map_we;
  logic [5:0]               cfg_map_stream;
  logic                     cfg_map_enable;
  logic [6:0]               cfg_map_flow;
  logic                     cfg_switch_we;
  logic [5:0]               cfg_switch_stream;
  logic [6:0]               cfg_switch_flow;
  logic [5:0]               stat_stream;
  logic [31:0]              stat_data;
  logic [8:0]               free_cells;

  // APB crossing
  logic                     apb_req;
  logic [11:0]              apb_addr;
  logic [31:0]              apb_wdata;
  logic                     apb_write;
  logic                     csr_ack;
  logic [31:0]              csr_rdata;
  logic                     csr_error;
  logic                     csr_busy;
  logic                     apb_busy_seen;

  // Ingress ports
  for (genvar port = 0; port < PORTS; port++) begin : g_ingress
    msf_ingress #(
      .PORT (port)
    ) u_ingress (
      .clk           (clk),
      .rst_n         (rst_core_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .rst_pin_n     (rst_n),
      .s_tdata       (s_tdata[port]),
      .s_tkeep       (s_tkeep[port]),
      .s_tlast       (s_tlast[port]),
      .s_tuser       (s_tuser[port]),
      .s_tvalid      (s_tvalid[port]),
      .s_tready      (s_tready[port]),
      .slot          (slot),
      .wr_valid      (wr_valid[port]),
      .wr_cell       (wr_cell[port]),
      .wr_data       (wr_data[port]),
      .alloc_valid   (alloc_valid[port]),
      .alloc_cell    (alloc_cell[port]),
      .alloc_take    (alloc_take[port]),
      .admit_ok      (admit_ok[port]),
      .pkt_start     (pkt_start[port]),
      .pkt_end       (pkt_end[port]),
      .desc_we       (desc_we[port]),
      .desc_cell     (desc_cell[port]),
      .desc_data     (desc_data[port]),
      .rel_valid     (rel_valid[port]),
      .rel_cell      (rel_cell[port]),
      .rel_room      (rel_room[port]),
      .mreq_valid    (mreq_valid[port]),
      .mreq_flow     (mreq_flow[port]),
      .mreq_cell     (mreq_cell[port]),
      .mreq_cells    (mreq_cells[port]),
      .minfo_valid   (minfo_valid[port]),
      .minfo_seq     (minfo_seq[port]),
      .minfo_rai     (minfo_rai[port]),
      .minfo_cancel  (minfo_cancel[port]),
      .mresp_valid   (mresp_valid[port]),
      .mresp_code    (mresp_code[port]),
      .ev_rx         (ev_rx[port]),
      .ev_malformed  (ev_malformed[port]),
      .ev_short      (ev_short[port]),
      .ev_oversize   (ev_oversize[port]),
      .ev_admit_drop (ev_admit_drop[port])
    );
  end

  // Seamless merge
  msf_merge #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_merge (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .mreq_valid    (mreq_valid),
    .mreq_flow     (mreq_flow),
    .mreq_cell     (mreq_cell),
    .mreq_cells    (mreq_cells),
    .minfo_valid   (minfo_valid),
    .minfo_seq     (minfo_seq),
    .minfo_rai     (minfo_rai),
    .minfo_cancel  (minfo_cancel),
    .mresp_valid   (mresp_valid),
    .mresp_code    (mresp_code),
    .acc_valid     (acc_valid),
    .acc_ready     (acc_ready),
    .acc_port      (acc_port),
    .acc_flow      (acc_flow),
    .acc_cell      (acc_cell),
    .acc_cells     (acc_cells),
    .acc_rai       (acc_rai),
    .accr_valid    (accr_valid),
    .accr_drop     (accr_drop),
    .accr_full     (accr_full),
    .resync_count  (resync_count),
    .ev_valid      (merge_ev_valid),
    .ev_port       (merge_ev_port),
    .ev_flow       (merge_ev_flow),
    .ev_code       (merge_ev_code)
  );

  // Packet buffer
  msf_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .slot          (slot),
    .wr_valid      (wr_valid),
    .wr_cell       (wr_cell),
    .wr_data       (wr_data),
    .rd_need       (rd_need),
    .rd_need_cell  (rd_need_cell),
    .rd_need_older (rd_need_older),
    .rd_grant      (rd_grant),
    .rd_read       (rd_read),
    .rd_read_cell  (rd_read_cell),
    .rd_join       (rd_join),
    .port_depth    (order_depth),
    .rd_start       (rd_start),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // Cell manager
  msf_cell_mgr u_cell_mgr (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_cell     (alloc_cell),
    .alloc_take     (alloc_take),
    .admit_ok       (admit_ok),
    .pkt_start      (pkt_start),
    .pkt_end        (pkt_end),
    .desc_we        (desc_we),
    .desc_cell      (desc_cell),
    .desc_data      (desc_data),
    .rel_valid      (rel_valid),
    .rel_cell       (rel_cell),
    .rel_room       (rel_room),
    .sw_rel_valid   (sw_rel_valid),
    .sw_rel_cell    (sw_rel_cell),
    .sw_rel_ready   (sw_rel_ready),
    .dreq_valid     (dreq_valid),
    .dreq_cell      (dreq_cell),
    .dresp_valid    (dresp_valid),
    .dresp_desc     (dresp_desc),
    .dresp_complete (dresp_complete),
    .free_cells     (free_cells)
  );

  // Switch controller
  msf_switch #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_switch (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_ready         (acc_ready),
    .acc_port          (acc_port),
    .acc_flow          (acc_flow),
    .acc_cell          (acc_cell),
    .acc_cells         (acc_cells),
    .acc_rai           (acc_rai),
    .accr_valid        (accr_valid),
    .accr_drop         (accr_drop),
    .accr_full         (accr_full),
    .pkt_valid         (pkt_valid),
    .pkt_cell          (pkt_cell),
    .pkt_stream        (pkt_stream),
    .pkt_take          (pkt_take),
    .pkt_done_valid    (pkt_done_valid),
    .pkt_done_cell     (pkt_done_cell),
    .pkt_done_room     (pkt_done_room),
    .rel_valid         (sw_rel_valid),
    .rel_cell          (sw_rel_cell),
    .rel_ready         (sw_rel_ready),
    .cfg_map_we        (cfg_map_we),
    .cfg_map_stream    (cfg_map_stream),
    .cfg_map_enable    (cfg_map_enable),
    .cfg_map_flow      (cfg_map_flow),
    .cfg_switch_we     (cfg_switch_we),
    .cfg_switch_stream (cfg_switch_stream),
    .cfg_switch_flow   (cfg_switch_flow),
    .stat_stream       (stat_stream),
    .stat_data         (stat_data),
    .switch_timeout    (switch_timeout),
    .hold_limit        (hold_limit),
    .egress_drop       (egress_drop),
    .egress_cells      (egress_cells),
    .order_depth       (order_depth)
  );

  // Egress ports
  for (genvar port = 0; port < PORTS; port++) begin : g_egress
    msf_egress #(
      .PORT (port)
    ) u_egress (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .rst_pin_n      (rst_n),
      .open_clear     (full_reset),
      .m_tdata        (m_tdata[port]),
      .m_tkeep        (m_tkeep[port]),
      .m_tlast        (m_tlast[port]),
      .m_tuser        (m_tuser[port]),
      .m_tvalid       (m_tvalid[port]),
      .m_tready       (m_tready[port]),
      .pkt_valid      (pkt_valid[port]),
      .pkt_cell       (pkt_cell[port]),
      .pkt_stream     (pkt_stream[port]),
      .pkt_take       (pkt_take[port]),
      .pkt_done_valid (pkt_done_valid[port]),
      .pkt_done_cell  (pkt_done_cell[port]),
      .pkt_done_room  (pkt_done_room[port]),
      .sent_valid     (sent_valid[port]),
      .sent_stream    (sent_stream[port]),
      .dreq_valid     (dreq_valid[port]),
      .dreq_cell      (dreq_cell[port]),
      .dresp_valid    (dresp_valid[port]),
      .dresp_desc     (dresp_desc[port]),
      .dresp_complete (dresp_complete[port]),
      .rd_need        (rd_need[port]),
      .rd_need_cell   (rd_need_cell[port]),
      .slot           (slot),
      .rd_need_older  (rd_need_older[port]),
      .rd_start        (rd_start[port]),
      .rd_grant       (rd_grant[port]),
      .rd_read        (rd_read),
      .rd_read_cell   (rd_read_cell),
      .rd_join        (rd_join[port]),
      .rd_data_valid  (rd_data_valid[port]),
      .rd_data        (rd_data[port])
    );
  end

  // APB slave, pclk domain
  msf_apb u_apb (
    .pclk             (pclk),
    .rst_n            (rst_apb_n),
    .port_enable      (apb_port_enable),
    .core_port_enable (core_port_enable),
    .core_busy        (csr_busy),
    .core_busy_seen   (apb_busy_seen),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .req              (apb_req),
    .addr             (apb_addr),
    .wdata            (apb_wdata),
    .write            (apb_write),
    .ack              (csr_ack),
    .rdata            (csr_rdata),
    .error            (csr_error)
  );

  // Registers and counters
  msf_csr #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_csr (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .req               (apb_req),
    .addr              (apb_addr),
    .wdata             (apb_wdata),
    .write             (apb_write),
    .ack               (csr_ack),
    .rdata             (csr_rdata),
    .error             (csr_error),
    .core_busy         (csr_busy),
    .core_busy_seen    (apb_busy_seen),
    .resync_count      (resync_count),
    .switch_timeout    (switch_timeout),
    .hold_limit        (hold_limit),
    .cfg_map_we        (cfg_map_we),
    .cfg_map_stream    (cfg_map_stream),
    .cfg_map_enable    (cfg_map_enable),
    .cfg_map_flow      (cfg_map_flow),
    .cfg_switch_we     (cfg_switch_we),
    .cfg_switch_stream (cfg_switch_stream),
    .cfg_switch_flow   (cfg_switch_flow),
    .stat_stream       (stat_stream),
    .stat_data         (stat_data),
    .free_cells        (free_cells),
    .ev_rx             (ev_rx),
    .ev_malformed      (ev_malformed),
    .ev_short          (ev_short),
    .ev_oversize       (ev_oversize),
    .ev_admit_drop     (ev_admit_drop),
    .merge_ev_valid    (merge_ev_valid),
    .merge_ev_port     (merge_ev_port),
    .merge_ev_flow     (merge_ev_flow),
    .merge_ev_code     (merge_ev_code),
    .sent_valid        (sent_valid),
    .sent_stream       (sent_stream),
    .egress_drop       (egress_drop),
    .egress_cells      (egress_cells)
  );

endmodule
