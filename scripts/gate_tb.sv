// Gate-level testbench for scan shift and reset

`timescale 1ns / 1ps

module gate_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 64;
  localparam int CONTROLS = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire [127:0] m_axis_tdata [4];
  wire [15:0] m_axis_tkeep [4];
  wire [3:0] m_axis_tuser [4];
  wire [3:0] m_axis_tlast;
  wire [3:0] m_axis_tvalid;
  wire [3:0] s_axis_tready;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  // Every input but the clocks, resets and scan stays low
  msf_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .s0_axis_tdata('0), .s0_axis_tkeep('0), .s0_axis_tlast(1'b0), .s0_axis_tuser('0), .s0_axis_tvalid(1'b0),
    .s0_axis_tready(s_axis_tready[0]),
    .s1_axis_tdata('0), .s1_axis_tkeep('0), .s1_axis_tlast(1'b0), .s1_axis_tuser('0), .s1_axis_tvalid(1'b0),
    .s1_axis_tready(s_axis_tready[1]),
    .s2_axis_tdata('0), .s2_axis_tkeep('0), .s2_axis_tlast(1'b0), .s2_axis_tuser('0), .s2_axis_tvalid(1'b0),
    .s2_axis_tready(s_axis_tready[2]),
    .s3_axis_tdata('0), .s3_axis_tkeep('0), .s3_axis_tlast(1'b0), .s3_axis_tuser('0), .s3_axis_tvalid(1'b0),
    .s3_axis_tready(s_axis_tready[3]),
    .m0_axis_tdata(m_axis_tdata[0]), .m0_axis_tkeep(m_axis_tkeep[0]), .m0_axis_tlast(m_axis_tlast[0]),
    .m0_axis_tuser(m_axis_tuser[0]), .m0_axis_tvalid(m_axis_tvalid[0]), .m0_axis_tready(1'b0),
    .m1_axis_tdata(m_axis_tdata[1]), .m1_axis_tkeep(m_axis_tkeep[1]), .m1_axis_tlast(m_axis_tlast[1]),
    .m1_axis_tuser(m_axis_tuser[1]), .m1_axis_tvalid(m_axis_tvalid[1]), .m1_axis_tready(1'b0),
    .m2_axis_tdata(m_axis_tdata[2]), .m2_axis_tkeep(m_axis_tkeep[2]), .m2_axis_tlast(m_axis_tlast[2]),
    .m2_axis_tuser(m_axis_tuser[2]), .m2_axis_tvalid(m_axis_tvalid[2]), .m2_axis_tready(1'b0),
    .m3_axis_tdata(m_axis_tdata[3]), .m3_axis_tkeep(m_axis_tkeep[3]), .m3_axis_tlast(m_axis_tlast[3]),
    .m3_axis_tuser(m_axis_tuser[3]), .m3_axis_tvalid(m_axis_tvalid[3]), .m3_axis_tready(1'b0),
    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr('0), .pwdata('0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr)
  );

  // Clocks
  // Scan shift runs both domains on one 100 MHz clock. In functional mode pclk is offset from clk.
  real clk_period = 1.0;
  real pclk_period = 10.0;
  real pclk_offset = 3.3;
  string test;
  int failed = 0;

  initial begin
    if (!$value$plusargs("test=%s", test)) $fatal(1, "gate: no +test given");
    if (test == "scan_shift") begin
      clk_period = 10.0;
      pclk_offset = 0.0;
    end
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(pclk_period / 2) pclk = ~pclk;
      end
    join_none
    if (test == "scan_shift") scan_shift();
    else if (test == "four_state") four_state();
    else $fatal(1, "gate: unknown test %s", test);
    if (failed != 0) $error("gate: %s FAIL", test);
    $finish;
  end

  // Scan shift through every chain
  int length [CHAINS];
  bit invert [CHAINS];
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int matched [CHAINS];
  int unknown [CHAINS];
  int wrong [CHAINS];

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  task automatic scan_shift();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), flag)) begin
        $fatal(1, "scan: no length or polarity given for chain %0d", chain);
      end
      invert[chain] = flag != 0;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    $display("scan: shifting %0d cycles, longest chain %0d", longest + WINDOW, longest);

    // Shift a pseudo-random sequence into each chain and compare what leaves after the chain's length
    // The output is sampled at the falling edge, before that cycle's input is driven.
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else if (scan_out[chain] === expected) matched[chain]++;
          else wrong[chain]++;
        end
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      if (cycle % 1000 == 999) $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass = matched[chain] == WINDOW;
      if (!pass) failed++;
      $display("scan: chain %0d length %0d %s, %0d of %0d bits back, %0d wrong, %0d unknown: %s",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               matched[chain], WINDOW, wrong[chain], unknown[chain], pass ? "pass" : "FAIL");
    end
  endtask

  // Control outputs after reset, from an all-X start
  wire [CONTROLS-1:0] controls = {scan_out, pslverr, pready, s_axis_tready, m_axis_tlast, m_axis_tvalid};
  int unknown_cycles [CONTROLS];

  function automatic string control_name(int index);
    if (index < 4) return $sformatf("m%0d_axis_tvalid", index);
    if (index < 8) return $sformatf("m%0d_axis_tlast", index - 4);
    if (index < 12) return $sformatf("s%0d_axis_tready", index - 8);
    if (index == 12) return "pready";
    if (index == 13) return "pslverr";
    return $sformatf("scan_out[%0d]", index - 14);
  endfunction

  task automatic four_state();
    int reset_cycles = 8;
    int settle_cycles = 4;
    int check_cycles = 200;
    int unknown_outputs = 0;

    // Hold both resets for some pclk cycles, then release them
    $display("four-state: both resets asserted for %0d pclk cycles", reset_cycles);
    repeat (reset_cycles) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    $display("four-state: resets released at %0t, checking from %0d pclk cycles later", $realtime, settle_cycles);
    repeat (settle_cycles) @(posedge pclk);

    // Count the cycles in which each control output is unknown
    repeat (check_cycles) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) unknown_cycles[index]++;
      end
    end
    for (int index = 0; index < CONTROLS; index++) begin
      $display("four-state: %s %s", control_name(index),
               unknown_cycles[index] == 0 ? "known" : $sformatf("unknown in %0d of %0d cycles", unknown_cycles[index], check_cycles));
      if (unknown_cycles[index] != 0) unknown_outputs++;
    end
    $display("four-state: %0d control outputs checked over %0d clk cycles, %0d unknown", CONTROLS, check_cycles, unknown_outputs);
    if (unknown_outputs != 0) failed++;
  endtask

endmodule
