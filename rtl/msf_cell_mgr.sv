// Cell manager

module msf_cell_mgr
  import msf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // allocation and admission
  output logic [PORTS-1:0]       alloc_valid,
  output logic [PORTS-1:0][7:0]  alloc_cell,
  input  logic [PORTS-1:0]       alloc_take,
  output logic [PORTS-1:0]       admit_ok,
  input  logic [PORTS-1:0]       pkt_start,
  input  logic [PORTS-1:0]       pkt_end,

  // descriptors and releases from the writers
  input  logic [PORTS-1:0]       desc_we,
  input  logic [PORTS-1:0][7:0]  desc_cell,
  input  cell_desc_t [PORTS-1:0] desc_data,
  input  logic [PORTS-1:0]       rel_valid,
  input  logic [PORTS-1:0][7:0]  rel_cell,
  output logic [PORTS-1:0]       rel_room,

  // releases from the switch controller
  input  logic                   sw_rel_valid,
  input  logic [7:0]             sw_rel_cell,
  output logic                   sw_rel_ready,

  // descriptor reads
  input  logic [PORTS-1:0]       dreq_valid,
  input  logic [PORTS-1:0][7:0]  dreq_cell,
  output logic [PORTS-1:0]       dresp_valid,
  output cell_desc_t [PORTS-1:0] dresp_desc,
  output logic [PORTS-1:0]       dresp_complete,

  output logic [8:0]             free_cells
);

  logic       free_valid;
  logic [7:0] free_cell;
  logic [7:0] walk_cell;
  logic [7:0] probe_cell;

  // Allocation, admission and the free count
  msf_cell_mgr_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc_valid (alloc_valid),
    .alloc_cell  (alloc_cell),
    .alloc_take  (alloc_take),
    .admit_ok    (admit_ok),
    .pkt_start   (pkt_start),
    .pkt_end     (pkt_end),
    .free_valid  (free_valid),
    .free_cell   (free_cell),
    .free_cells  (free_cells)
  );

  // Stage the table writes on the free-running clock
  // The table clock is enabled in the cycle after a write or a take, which
  // is when the staged values reach the table.
  logic [PORTS-1:0]       stage_we;
  logic [PORTS-1:0][7:0]  stage_cell;
  cell_desc_t [PORTS-1:0] stage_data;
  logic [PORTS-1:0]       stage_clear;
  logic [PORTS-1:0][7:0]  stage_clear_cell;
  logic                   table_enable;
  logic                   table_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_we <= '0;
      stage_clear <= '0;
      table_enable <= 1'b1;
    end else begin
      stage_we <= desc_we;
      stage_clear <= alloc_take & alloc_valid;
      table_enable <= (|desc_we) | (|(alloc_take & alloc_valid));
    end
  end

  always_ff @(posedge clk) begin
    for (int writer = 0; writer < PORTS; writer++) begin
      if (desc_we[writer]) begin
        stage_cell[writer] <= desc_cell[writer];
        stage_data[writer] <= desc_data[writer];
      end
      if (alloc_take[writer] && alloc_valid[writer]) begin
        stage_clear_cell[writer] <= alloc_cell[writer];
      end
    end
  end

  msf_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  // Descriptor table and complete flags
  cell_desc_t       descriptor [CELLS];
  logic [CELLS-1:0] complete;
  logic [CELLS-1:0] complete_set;
  logic [CELLS-1:0] complete_clear;

  always_comb begin
    complete_set = '0;
    complete_clear = '0;
    for (int writer = 0; writer < PORTS; writer++) begin
      if (stage_we[writer]) begin
        complete_set[stage_cell[writer]] = 1'b1;
      end
      if (stage_clear[writer]) begin
        complete_clear[stage_clear_cell[writer]] = 1'b1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      complete <= (complete & ~complete_clear) | complete_set;
    end
  end

  always_ff @(posedge table_clk) begin
    for (int index = 0; index < CELLS; index++) begin
      for (int writer = 0; writer < PORTS; writer++) begin
        if (stage_we[writer] && stage_cell[writer] == 8'(index)) begin
          descriptor[index] <= stage_data[writer];
        end
      end
    end
  end

  // Release walker
  msf_cell_mgr_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .rel_valid      (rel_valid),
    .rel_cell       (rel_cell),
    .rel_room       (rel_room),
    .sw_rel_valid   (sw_rel_valid),
    .sw_rel_cell    (sw_rel_cell),
    .sw_rel_ready   (sw_rel_ready),
    .walk_cell      (walk_cell),
    .walk_next      (descriptor[walk_cell].next_cell),
    .walk_last      (descriptor[walk_cell].last),
    .walk_complete  (complete[walk_cell]),
    .probe_cell     (probe_cell),
    .probe_complete (complete[probe_cell]),
    .free_valid     (free_valid),
    .free_cell      (free_cell)
  );

  // Descriptor read port, shared by the egress ports in turn
  logic [PORTS-1:0] read_request;
  logic [1:0]       read_pointer;
  logic             pick_valid;
  logic [1:0]       pick_port;
  logic             read_valid;
  logic [1:0]       read_port;
  logic [7:0]       read_cell;
  cell_desc_t       answer_desc;
  logic             answer_complete;

  // Skip ports whose answer is in flight or out this cycle
  always_comb begin
    read_request = dreq_valid & ~dresp_valid;
    if (read_valid) begin
      read_request[read_port] = 1'b0;
    end
    pick_valid = 1'b0;
    pick_port = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (read_request[2'(read_pointer + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_port = 2'(read_pointer + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pointer <= '0;
      dresp_valid <= '0;
    end else begin
      read_valid <= pick_valid;
      if (pick_valid) begin
        read_pointer <= pick_port + 2'd1;
      end
      dresp_valid <= '0;
      if (read_valid) begin
        dresp_valid[read_port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_port <= pick_port;
    read_cell <= dreq_cell[pick_port];
    answer_desc <= descriptor[read_cell];
    answer_complete <= complete[read_cell];
  end

  // Every port sees the one answer register
  for (genvar port = 0; port < PORTS; port++) begin : g_answer
    assign dresp_desc[port] = answer_desc;
    assign dresp_complete[port] = answer_complete;
  end

endmodule
