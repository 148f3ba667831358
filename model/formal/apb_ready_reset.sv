// APB ready after a reset

module apb_ready_reset (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_port_enable,
  input  logic        core_busy,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        error
);

  logic rst_n;
  logic port_enable;

  msf_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_in_n    (presetn),
    .test_mode   (1'b0),
    .rst_out_n   (rst_n),
    .port_enable (port_enable)
  );

  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic        req [2];
  logic [11:0] addr [2];
  logic [31:0] wdata [2];
  logic        write [2];
  logic        core_busy_seen [2];

  msf_apb u_design (
    .pclk (pclk), .rst_n (rst_n), .port_enable (port_enable),
    .core_port_enable (core_port_enable), .core_busy (core_busy), .core_busy_seen (core_busy_seen[0]),
    .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr), .pwdata (pwdata),
    .prdata (prdata[0]), .pready (pready[0]), .pslverr (pslverr[0]),
    .req (req[0]), .addr (addr[0]), .wdata (wdata[0]), .write (write[0]),
    .ack (ack), .rdata (rdata), .error (error)
  );

  msf_apb_mutant u_mutant (
    .pclk (pclk), .rst_n (rst_n), .port_enable (port_enable),
    .core_port_enable (core_port_enable), .core_busy (core_busy), .core_busy_seen (core_busy_seen[1]),
    .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr), .pwdata (pwdata),
    .prdata (prdata[1]), .pready (pready[1]), .pslverr (pslverr[1]),
    .req (req[1]), .addr (addr[1]), .wdata (wdata[1]), .write (write[1]),
    .ack (ack), .rdata (rdata), .error (error)
  );

  // Compare from the first edge on
  // The run script starts every register at zero, so both copies start alike.
  logic started = 1'b0;
  logic presetn_q;

  always_ff @(posedge pclk) begin
    started <= 1'b1;
    presetn_q <= presetn;
  end

  // Hold every pulse of presetn for two cycles at least
  logic fell_q;

  always_ff @(posedge pclk) begin
    fell_q <= started & presetn_q & !presetn;
  end

`ifndef SHORT_PULSES
  always_comb begin
    if (fell_q) begin
      assume (!presetn);
    end
  end
`endif

  // Compare what leaves the slave
  // The held access reaches the core only while the request is high, so it
  // is compared only then.
  always_comb begin
    if (started) begin
      assert (pready[0] == pready[1]);
      assert (prdata[0] == prdata[1]);
      assert (pslverr[0] == pslverr[1]);
      assert (req[0] == req[1]);
      assert (core_busy_seen[0] == core_busy_seen[1]);
      if (req[0]) begin
        assert (addr[0] == addr[1]);
        assert (wdata[0] == wdata[1]);
        assert (write[0] == write[1]);
      end
    end
  end

  // See the mutant differ inside while the ports agree
  always_comb begin
    if (started) begin
      cover (u_design.ready != u_mutant.ready);
    end
  end

endmodule
