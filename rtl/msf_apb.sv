// APB slave

module msf_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        core_port_enable,
  input  logic        core_busy,
  output logic        core_busy_seen,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  output logic        write,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        error
);

  logic ack_synced;
  logic core_ready;
  logic req_held;
  logic ready;
  logic start;
  logic finish;

  // Synchronize the acknowledge
  msf_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_synced)
  );

  // Follow the core's reset
  // The registers raise a busy flag at every core reset and hold it until
  // this copy of it has come back to them. An access neither starts nor
  // finishes while the copy is up, so one that a core reset cuts is carried
  // out again once the core is back.
  msf_sync u_busy_sync (
    .clk (pclk),
    .d   (core_busy),
    .q   (core_busy_seen)
  );

  assign core_ready = !core_busy_seen;

  // Start once the previous acknowledge has fallen
  assign start = psel && !req && !ready && !ack_synced && core_ready;

  // An acknowledge seen in the first cycle of a request can be left over
  // from an access cut by an APB reset, so the request must be older.
  assign finish = req && req_held && ack_synced && psel && penable && core_ready;

  // Request and ready
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      req_held <= 1'b0;
      ready <= 1'b0;
    end else begin
      req <= start || (req && !finish);
      req_held <= req;
      ready <= finish;
    end
  end

  // Hold the access for the core
  // These registers have no reset, so an APB reset never changes them while
  // the core may be sampling them.
  always_ff @(posedge pclk) begin
    if (start) begin
      addr <= paddr;
      wdata <= pwdata;
      write <= pwrite;
    end
  end

  // Take the answer
  always_ff @(posedge pclk) begin
    if (finish) begin
      prdata <= rdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pslverr <= 1'b0;
    end else begin
      pslverr <= finish && error;
    end
  end

  // Keep the port closed while the logic behind it is in reset
  // The APB reset pin and its second stage close PREADY at once, and a
  // registered copy of the synchronized reset keeps it closed one cycle more.
  logic port_open;

  always_ff @(posedge pclk) begin
    port_open <= rst_n;
  end

  // Close PREADY at once on a core reset
  // The pin and the core's reset synchronizer close it until the busy flag
  // is up, and the flag until its copy here has arrived. An acknowledge that
  // the reset undid can still finish an access in the meantime, and its
  // PREADY must not be seen, also after a pulse much shorter than a pclk period.
  assign pready = ready && port_enable && port_open && core_ready && core_port_enable && !core_busy;

endmodule
