// Hackberry-MSF testbench classes

package msf_tb_pkg;

  import msf_ref_pkg::*;

  // One packet waiting in an ingress driver
  class msf_tb_item;
    msf_packet packet;
    longint not_before;
    int gap_percent;
    bit flush;
    bit discard;

    // One pause of TVALID before a chosen beat
    int pause_beat;
    int pause_cycles;
    bit paused;

    function new(msf_packet packet, longint not_before = 0, int gap_percent = 0);
      this.packet = packet;
      this.not_before = not_before;
      this.gap_percent = gap_percent;
      flush = 0;
      discard = 0;
      pause_beat = -1;
      pause_cycles = 0;
      paused = 0;
    endfunction

    function int beats();
      return flush ? 1 : packet.beats();
    endfunction
  endclass

  // One APB access and its outcome
  class msf_tb_apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    longint start;
    longint finish;
    realtime finish_ns;
    bit done;
  endclass

  // One packet as an egress sink saw it
  class msf_tb_received;
    int port;
    int user;
    logic [127:0] beats[$];
    logic [15:0] keeps[$];
    longint first_cycle;
    longint last_cycle;
  endclass

endpackage
