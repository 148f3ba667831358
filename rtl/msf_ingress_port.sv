// Ingress port register

module msf_ingress_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         test_mode,
  input  logic [127:0] s_tdata,
  input  logic [15:0]  s_tkeep,
  input  logic         s_tlast,
  input  logic [6:0]   s_tuser,
  input  logic         s_tvalid,
  output logic         s_tready,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic [6:0]   beat_user,
  input  logic         beat_take,
  output logic         busy
);

  // Keep the port closed while the logic behind it is in reset
  // The port has its own reset synchronizer and a registered copy of the
  // core's synchronized reset beside its output, so the paths to TREADY stay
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

  // Two entries are needed because TREADY comes from a flip-flop, and one
  // more beat can arrive after a stall. The take decision moves only the
  // pointers. The entry that the write pointer names loads in every cycle in
  // which it is free, whatever TVALID is, which keeps both TVALID and the
  // take decision off the wide enables.
  logic         ready_q;
  logic [1:0]   load_q;
  logic         full_q;
  logic         write_pointer;
  logic         read_pointer;
  logic [127:0] entry_data [2];
  logic [15:0]  entry_keep [2];
  logic         entry_last [2];
  logic [6:0]   entry_user [2];
  logic         accept;
  logic         take;
  logic         full_next;
  logic         write_next;

  // Accept a beat
  // The reset pin closes TREADY at once. The logic takes a beat on the
  // registered TREADY and the port's synchronized reset, so the pin reaches
  // no register. A beat that the
  // classifier did not see transferred is discarded by the synchronous reset
  // that follows the pin two cycles later.
  assign s_tready = ready_q & port_enable & port_open;
  assign accept = s_tvalid & ready_q & port_open & port_reset_n;
  assign take = beat_take & beat_valid;
  assign full_next = beat_valid & !take & (full_q | accept);
  assign write_next = write_pointer ^ accept;
  assign busy = beat_valid | accept;

  // Track the entries and register TREADY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      full_q <= 1'b0;
      ready_q <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      load_q <= 2'b01;
    end else begin
      beat_valid <= full_q | accept | (beat_valid & !take);
      full_q <= full_next;
      ready_q <= !full_next;
      write_pointer <= write_next;
      read_pointer <= read_pointer ^ take;
      load_q[0] <= !full_next & !write_next;
      load_q[1] <= !full_next & write_next;
    end
  end

  // Load the free entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (load_q[i]) begin
        entry_data[i] <= s_tdata;
        entry_keep[i] <= s_tkeep;
        entry_last[i] <= s_tlast;
        entry_user[i] <= s_tuser;
      end
    end
  end

  // Present the oldest beat
  assign beat_data = entry_data[read_pointer];
  assign beat_keep = entry_keep[read_pointer];
  assign beat_last = entry_last[read_pointer];
  assign beat_user = entry_user[read_pointer];

endmodule
