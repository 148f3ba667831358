// AXI4-Stream ingress driver

module msf_tb_source
  import msf_ref_pkg::*;
  import msf_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic [6:0]   tuser,
  output logic         tvalid,
  input  logic         tready
);

  msf_tb_item queue[$];
  msf_tb_item current;
  msf_send started[$];
  msf_rng rng;
  int beat;
  int gap_left;
  bit in_reset;

  // First beat taken after a core reset
  longint first_handshake_after_reset;
  longint reset_rise_cycle;

  initial begin
    rng = new(64'd1 + PORT);
    current = null;
    beat = 0;
    gap_left = 0;
    in_reset = 1;
    first_handshake_after_reset = -1;
    reset_rise_cycle = -1;
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tuser = '0;
  end

  function automatic void seed(longint unsigned value);
    rng = new(value * 4 + PORT);
  endfunction

  function automatic void push(msf_tb_item item);
    queue.push_back(item);
  endfunction

  function automatic bit busy();
    return current != null || queue.size() != 0;
  endfunction

  // Beats that the current packet still has to send
  function automatic bit mid_packet();
    return current != null && (beat > 0 || tvalid);
  endfunction

  function automatic void present(msf_tb_item item, int index);
    if (item.flush) begin
      tdata <= '0;
      tkeep <= 16'hFFFF;
      tlast <= 1;
      tuser <= '0;
    end else begin
      tdata <= item.packet.beat_data(index);
      tkeep <= item.packet.beat_keep(index);
      tlast <= (index == item.packet.beats() - 1);
      tuser <= 7'(item.packet.flow);
    end
    tvalid <= 1;
  endfunction

  always @(posedge clk) begin
    // Take the beat that was accepted
    if (tvalid && tready && current != null) begin
      if (beat == 0 && !current.flush && !current.discard) begin
        msf_send send;
        send = new();
        send.packet = current.packet;
        send.port = PORT;
        send.cycle = cycle;
        started.push_back(send);
      end
      if (first_handshake_after_reset < 0 && reset_rise_cycle >= 0) first_handshake_after_reset = cycle;
      beat++;
      if (beat == current.beats()) current = null;
    end

    // Packets cut by a core reset are discarded up to their TLAST, so a
    // driver that was idle sends one flush beat first.
    if (!rst_n) begin
      in_reset = 1;
      if (current != null && !current.flush && (beat > 0 || tvalid)) current.discard = 1;
    end else if (in_reset) begin
      in_reset = 0;
      reset_rise_cycle = cycle;
      first_handshake_after_reset = -1;
      if (current == null) begin
        msf_tb_item flush_item;
        flush_item = new(null);
        flush_item.flush = 1;
        queue.push_front(flush_item);
      end
    end

    // Present the next beat, holding one that was not taken
    if (!(tvalid && !tready)) begin
      if (current == null && queue.size() != 0 && queue[0].not_before <= cycle) begin
        current = queue.pop_front();
        beat = 0;
        gap_left = 0;
      end
      if (current == null) begin
        tvalid <= 0;
      end else if (gap_left > 0) begin
        gap_left--;
        tvalid <= 0;
      end else if (beat == current.pause_beat && !current.paused && current.pause_cycles > 0) begin
        current.paused = 1;
        gap_left = current.pause_cycles - 1;
        tvalid <= 0;
      end else if (beat > 0 && tvalid && current.gap_percent > 0 && rng.chance(current.gap_percent)) begin
        gap_left = rng.range(0, 2);
        tvalid <= 0;
      end else begin
        present(current, beat);
      end
    end
  end

endmodule
