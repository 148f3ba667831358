// AXI4-Stream egress sink

module msf_tb_sink
  import msf_ref_pkg::*;
  import msf_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  longint       cycle,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic [3:0]   tuser,
  input  logic         tvalid,
  output logic         tready
);

  msf_tb_received done[$];
  msf_tb_received partial;
  msf_rng rng;

  // Back-pressure: percentage of ready cycles, or held low
  int ready_percent;
  bit hold;

  // A zero-TKEEP beat closes a packet that a core reset alone cut. Both
  // resets low together clear the record, so no such beat follows then.
  bit closing_expected;
  int closing_beats;

  // Statistics for the tests
  longint beats_out;
  longint bytes_out;
  longint packets_out;
  longint last_beat_cycle;
  longint first_beat_after_reset;
  int errors;
  string first_error;
  real first_time;

  // Previous cycle, for the AXI hold rule
  bit waiting;
  logic [127:0] held_data;
  logic [15:0] held_keep;
  logic held_last;
  logic [3:0] held_user;

  initial begin
    rng = new(64'd11 + PORT);
    partial = null;
    ready_percent = 100;
    hold = 0;
    closing_expected = 0;
    closing_beats = 0;
    beats_out = 0;
    bytes_out = 0;
    packets_out = 0;
    last_beat_cycle = 0;
    first_beat_after_reset = -1;
    errors = 0;
    first_error = "";
    waiting = 0;
    tready = 0;
  end

  function automatic void seed(longint unsigned value);
    rng = new(value * 8 + 64'd5 + PORT);
  endfunction

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = $sformatf("egress %0d: %s", PORT, message);
      first_time = $realtime;
    end
    errors++;
    if (errors <= 20) $display("[%0t] ERROR egress %0d: %s", $time, PORT, message);
  endfunction

  function automatic bit open();
    return partial != null;
  endfunction

  function automatic bit keep_is_prefix(logic [15:0] keep);
    return keep != 0 && ((keep + 17'd1) & keep) == 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // Packet cut by the core reset
      if (partial != null) begin
        closing_expected = 1;
        partial = null;
      end
      if (!presetn) closing_expected = 0;
      waiting = 0;
      first_beat_after_reset = -1;
    end else begin
      // A beat offered and not taken must stay as it was
      if (waiting) begin
        if (!tvalid) fail("TVALID fell before the beat was taken");
        else if (tdata != held_data || tkeep != held_keep || tlast != held_last || tuser != held_user)
          fail("beat changed while TVALID was high and TREADY low");
      end

      if (tvalid && tready) begin
        beats_out++;
        bytes_out += $countones(tkeep);
        last_beat_cycle = cycle;
        if (first_beat_after_reset < 0) first_beat_after_reset = cycle;
        if (tkeep == 0) begin
          if (!tlast) fail("beat with TKEEP zero and no TLAST");
          if (closing_expected && partial == null) begin
            closing_expected = 0;
            closing_beats++;
          end else begin
            fail("beat with TKEEP zero where no open packet was cut by a reset");
          end
        end else begin
          if (closing_expected) fail("packet cut by the core reset was not closed before the next packet");
          closing_expected = 0;
          if (!tlast && tkeep != 16'hFFFF) fail($sformatf("TKEEP %04h on a beat without TLAST", tkeep));
          if (tlast && !keep_is_prefix(tkeep)) fail($sformatf("TKEEP %04h on the last beat", tkeep));
          if (partial == null) begin
            partial = new();
            partial.port = PORT;
            partial.user = tuser;
            partial.first_cycle = cycle;
          end else if (tuser != partial.user) begin
            fail($sformatf("TUSER changed from %0d to %0d inside a packet", partial.user, tuser));
          end
          partial.beats.push_back(tdata);
          partial.keeps.push_back(tkeep);
          if (tlast) begin
            partial.last_cycle = cycle;
            done.push_back(partial);
            packets_out++;
            partial = null;
          end
        end
      end

      waiting = tvalid && !tready;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      held_user = tuser;
    end

    // Back-pressure for the next cycle
    if (hold) tready <= 0;
    else if (ready_percent >= 100) tready <= 1;
    else tready <= rng.chance(ready_percent);
  end

endmodule
