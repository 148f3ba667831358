// Free bitmap, allocator and admission

module msf_cell_mgr_alloc
  import msf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [PORTS-1:0]      alloc_valid,
  output logic [PORTS-1:0][7:0] alloc_cell,
  input  logic [PORTS-1:0]      alloc_take,
  output logic [PORTS-1:0]      admit_ok,
  input  logic [PORTS-1:0]      pkt_start,
  input  logic [PORTS-1:0]      pkt_end,
  input  logic                  free_valid,
  input  logic [7:0]            free_cell,
  output logic [8:0]            free_cells
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 16;

  // Cells that can sit unused in the prefetches of idle writers. Admission
  // keeps them out of the headroom, so a writer inside a packet never waits
  // for a cell that another writer holds.
  localparam int PREFETCH_CELLS = 2 * PORTS;

  // Writer w leaves reset holding cells 2w and 2w + 1, so these start out of
  // the bitmap. Two grants a cycle cannot fill eight empty entries before the
  // first packets after a core reset need them.
  localparam logic [CELLS-1:0] RESET_FREE_MAP = {{(CELLS - PREFETCH_CELLS){1'b1}}, {PREFETCH_CELLS{1'b0}}};

  logic [CELLS-1:0]       free_map;
  logic [CELLS-1:0]       granted;
  logic [CELLS-1:0]       freed;
  logic [CELLS-1:0]       available;
  logic                   grant_low_valid;
  logic [7:0]             grant_low_cell;
  logic                   grant_high_valid;
  logic [7:0]             grant_high_cell;
  logic [PORTS-1:0]       take_ok;

  assign take_ok = alloc_take & alloc_valid;

  // Decode grants and frees
  always_comb begin
    granted = '0;
    freed = '0;
    if (grant_low_valid) begin
      granted[grant_low_cell] = 1'b1;
    end
    if (grant_high_valid) begin
      granted[grant_high_cell] = 1'b1;
    end
    if (free_valid) begin
      freed[free_cell] = 1'b1;
    end
  end

  // Free bitmap
  // Granted cells leave the bitmap one cycle after they enter a prefetch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= RESET_FREE_MAP;
    end else if (grant_low_valid || grant_high_valid || free_valid) begin
      free_map <= (free_map & ~granted) | freed;
    end
  end

  assign available = free_map & ~granted;

  // Search each group of 16
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0]      group_multi;
  logic [GROUPS-1:0][3:0] group_low;
  logic [GROUPS-1:0][3:0] group_high;
  logic [GROUPS-1:0]      group_any_q;
  logic [GROUPS-1:0]      group_multi_q;
  logic [GROUPS-1:0][3:0] group_low_q;
  logic [GROUPS-1:0][3:0] group_high_q;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_low[group] = '0;
      group_high[group] = '0;
      for (int index = GROUP_SIZE - 1; index >= 0; index--) begin
        if (available[group * GROUP_SIZE + index]) begin
          group_low[group] = 4'(index);
        end
      end
      for (int index = 0; index < GROUP_SIZE; index++) begin
        if (available[group * GROUP_SIZE + index]) begin
          group_high[group] = 4'(index);
        end
      end
      group_any[group] = |available[group * GROUP_SIZE +: GROUP_SIZE];
      group_multi[group] = (group_low[group] != group_high[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any_q <= '0;
    end else begin
      group_any_q <= group_any;
    end
    group_multi_q <= group_multi;
    group_low_q <= group_low;
    group_high_q <= group_high;
  end

  // Pick the lowest and highest groups
  // The group summary is one cycle old, so groups that the grants now in
  // flight came from are skipped for this cycle.
  logic [GROUPS-1:0] touched;
  logic [GROUPS-1:0] usable;
  logic [3:0]        low_group;
  logic [3:0]        high_group;
  logic              low_found;
  logic              high_found;
  logic [7:0]        low_cell;
  logic [7:0]        high_cell;

  always_comb begin
    touched = '0;
    if (grant_low_valid) begin
      touched[grant_low_cell[7:4]] = 1'b1;
    end
    if (grant_high_valid) begin
      touched[grant_high_cell[7:4]] = 1'b1;
    end
    usable = group_any_q & ~touched;
    low_group = '0;
    high_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (usable[group]) begin
        low_group = 4'(group);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (usable[group]) begin
        high_group = 4'(group);
      end
    end
    low_found = |usable;
    high_found = low_found & ((low_group != high_group) | group_multi_q[high_group]);
    low_cell = {low_group, group_low_q[low_group]};
    high_cell = {high_group, group_high_q[high_group]};
  end

  // Share the two cells between writers
  logic [PORTS-1:0][1:0] prefetch_count;
  logic [PORTS-1:0]      need;
  logic [1:0]            grant_pointer;
  logic [1:0]            first_writer;
  logic [1:0]            second_writer;
  logic                  first_found;
  logic                  second_found;
  logic [PORTS-1:0]      give_valid;
  logic [PORTS-1:0][7:0] give_cell;

  always_comb begin
    first_writer = '0;
    second_writer = '0;
    first_found = 1'b0;
    second_found = 1'b0;
    for (int offset = 0; offset < PORTS; offset++) begin
      if (need[2'(grant_pointer + 2'(offset))]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_writer = 2'(grant_pointer + 2'(offset));
        end else if (!second_found) begin
          second_found = 1'b1;
          second_writer = 2'(grant_pointer + 2'(offset));
        end
      end
    end
    give_valid = '0;
    give_cell = '0;
    if (low_found & first_found) begin
      give_valid[first_writer] = 1'b1;
      give_cell[first_writer] = low_cell;
    end
    if (high_found & second_found) begin
      give_valid[second_writer] = 1'b1;
      give_cell[second_writer] = high_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
      grant_low_valid <= 1'b0;
      grant_high_valid <= 1'b0;
    end else begin
      grant_pointer <= grant_pointer + 2'd1;
      grant_low_valid <= low_found & first_found;
      grant_high_valid <= high_found & second_found;
    end
    grant_low_cell <= low_cell;
    grant_high_cell <= high_cell;
  end

  // Two-entry prefetch per writer
  logic [PORTS-1:0][7:0] prefetch_second;

  for (genvar writer = 0; writer < PORTS; writer++) begin : g_prefetch
    logic [1:0] level;

    assign need[writer] = (prefetch_count[writer] != 2'd2);
    assign level = prefetch_count[writer] - 2'(take_ok[writer]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefetch_count[writer] <= 2'd2;
        alloc_valid[writer] <= 1'b1;
      end else begin
        prefetch_count[writer] <= level + 2'(give_valid[writer]);
        alloc_valid[writer] <= (level != 2'd0) | give_valid[writer];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alloc_cell[writer] <= 8'(2 * writer);
        prefetch_second[writer] <= 8'(2 * writer + 1);
      end else begin
        if (give_valid[writer] && level == 2'd0) begin
          alloc_cell[writer] <= give_cell[writer];
        end else if (take_ok[writer]) begin
          alloc_cell[writer] <= prefetch_second[writer];
        end
        if (give_valid[writer] && level == 2'd1) begin
          prefetch_second[writer] <= give_cell[writer];
        end
      end
    end
  end

  // Cells in the bitmap and the prefetches
  logic [2:0] take_count;

  always_comb begin
    take_count = '0;
    for (int writer = 0; writer < PORTS; writer++) begin
      take_count = take_count + 3'(take_ok[writer]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 9'(CELLS);
    end else begin
      free_cells <= free_cells - 9'(take_count) + 9'(free_valid);
    end
  end

  // Reservations per writer
  // The writer takes the first cell of a packet one cycle before pkt_start.
  // That take charges all 12 cells of the packet at once, and pkt_start
  // reserves the 11 that the packet can still take. A take in the cycle of
  // pkt_end is always the first cell of the next packet.
  logic [PORTS-1:0][3:0] reserve;
  logic [PORTS-1:0][3:0] returned;
  logic [PORTS-1:0]      reserved_take;
  logic [PORTS-1:0]      first_take;

  for (genvar writer = 0; writer < PORTS; writer++) begin : g_reserve
    assign reserved_take[writer] = take_ok[writer] & !pkt_end[writer] & (reserve[writer] != 4'd0);
    assign first_take[writer] = take_ok[writer] & !pkt_start[writer] & (pkt_end[writer] | (reserve[writer] == 4'd0));
    assign returned[writer] = pkt_end[writer] ? reserve[writer] : 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserve[writer] <= '0;
      end else if (pkt_start[writer]) begin
        reserve[writer] <= 4'(CELLS_PER_PACKET - 1) - 4'(take_ok[writer]);
      end else if (pkt_end[writer]) begin
        reserve[writer] <= '0;
      end else begin
        reserve[writer] <= reserve[writer] - 4'(reserved_take[writer]);
      end
    end
  end

  // Headroom: cells not promised to open packets
  // Returned cells are credited one cycle late, which only delays admission.
  logic signed [10:0] headroom;
  logic [5:0]         credit;
  logic [5:0]         credit_next;
  logic [2:0]         charge_count;
  logic [6:0]         charge;

  always_comb begin
    credit_next = 6'(free_valid);
    charge_count = '0;
    for (int writer = 0; writer < PORTS; writer++) begin
      credit_next = credit_next + 6'(returned[writer]);
      charge_count = charge_count + 3'(first_take[writer]);
    end
    charge = 7'(charge_count) * 7'(CELLS_PER_PACKET);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom <= 11'(CELLS);
      credit <= '0;
    end else begin
      headroom <= headroom - 11'(charge) + 11'(credit);
      credit <= credit_next;
    end
  end

  // Admission for the next cycle
  // Every writer may start only while all four can start at once, so the
  // rule does not depend on which writers start in the same cycle.
  logic [15:0] headroom_at_least;
  logic [3:0]  packets;

  always_comb begin
    headroom_at_least = '0;
    for (int count = 1; count < 16; count++) begin
      headroom_at_least[count] = (headroom >= 11'(count * CELLS_PER_PACKET + PREFETCH_CELLS));
    end
    packets = 4'(charge_count) + 4'(PORTS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_ok <= '0;
    end else begin
      admit_ok <= {PORTS{headroom_at_least[packets]}};
    end
  end

endmodule
