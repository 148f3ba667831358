// Read allocator

module msf_buffer_alloc
  import msf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [BANKS-1:0]                      slot_onehot,
  input  logic [PORTS-1:0]                      first_onehot,
  input  logic                                  first_starting,
  input  logic [PORTS-1:0][3:0]                 rd_need,
  input  logic [PORTS-1:0][3:0][7:0]            rd_need_cell,
  input  logic [PORTS-1:0][3:0][3:0]            rd_need_older,
  output logic [PORTS-1:0][BANKS-1:0]           rd_grant,
  output logic [3:0]                            rd_read,
  output logic [3:0][7:0]                       rd_read_cell,
  output logic [BANKS-1:0]                      read_enable,
  output logic [BANKS-1:0][7:0]                 read_cell
);

  localparam int READ_BANKS = 4;

  typedef logic [READ_BANKS-1:0] read_set_t;

  // Keep a copy of the slot for each port
  // The copies cut the fan-out of the slot on the path out of the match.
  logic [PORTS-1:0][BANKS-1:0] port_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_slot <= {PORTS{BANKS'(1)}};
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        port_slot[port] <= {port_slot[port][BANKS-2:0], port_slot[port][BANKS-1]};
      end
    end
  end

  // Drop the bank granted last cycle
  // Read bank j + 1 of the previous cycle is read bank j of this one, and its need still shows the granted beat.
  read_set_t [PORTS-1:0] matched;
  read_set_t [PORTS-1:0] request;
  read_set_t [PORTS-1:0][READ_BANKS-1:0] older;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      request[port] = rd_need[port] & ~{1'b0, matched[port][READ_BANKS-1:1]};
      for (int index = 0; index < READ_BANKS; index++) begin
        for (int other = 0; other < READ_BANKS; other++) begin
          older[port][index][other] = other == index || rd_need_older[port][index][other];
        end
      end
    end
  end

  // Find the ports that want the same beat of a read bank
  // A cell has one beat in each bank, so the cell names the beat.
  read_set_t [PORTS-1:0][PORTS-1:0] same_beat;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        for (int index = 0; index < READ_BANKS; index++) begin
          same_beat[port][other][index] = other != port && rd_need_cell[port][index] == rd_need_cell[other][index];
        end
      end
    end
  end

  // Match for each fixed port order
  read_set_t [PORTS-1:0][PORTS-1:0] match_by_order;

  for (genvar first = 0; first < PORTS; first++) begin : g_order
    read_set_t [PORTS-1:0] greedy;
    read_set_t             free;
    read_set_t [PORTS-1:0] reachable;
    logic [PORTS-1:0][READ_BANKS-1:0] candidate;
    logic [PORTS-1:0][READ_BANKS-1:0] chosen;
    read_set_t [PORTS-1:0] destination;
    read_set_t             taken;

    // Give each port in turn its oldest beat among the banks still free or read for that beat
    always_comb begin
      read_set_t open;
      read_set_t blocked;
      int port;
      int earlier;
      greedy = '0;
      for (int step = 0; step < PORTS; step++) begin
        port = (first + step) % PORTS;
        blocked = '0;
        for (int prior = 0; prior < step; prior++) begin
          earlier = (first + prior) % PORTS;
          blocked = blocked | (greedy[earlier] & ~same_beat[port][earlier]);
        end
        open = request[port] & ~blocked;
        for (int index = 0; index < READ_BANKS; index++) begin
          greedy[port][index] = open[index] && (older[port][index] | ~open) == '1;
        end
      end
      free = ~(greedy[0] | greedy[1] | greedy[2] | greedy[3]);
    end

    // Find a port left without a bank whose bank's holder can move to a free one
    // Only a holder that reads its bank alone can move, because the others would lose the beat.
    // A first port that waits for the first beat of a packet keeps its bank, or the move could take that
    // beat's bank from it in every cycle of the bank's read window.
    // A holder's destination is its lowest requested free bank, a priority pick over four bits.
    always_comb begin
      read_set_t spare;
      read_set_t others;
      int port;
      for (int holder = 0; holder < PORTS; holder++) begin
        others = '0;
        for (int other = 0; other < PORTS; other++) begin
          if (other != holder) begin
            others = others | greedy[other];
          end
        end
        spare = request[holder] & free;
        reachable[holder] = greedy[holder] & ~others & {READ_BANKS{spare != '0 && !(first_starting && holder == first)}};
        destination[holder] = spare & (~spare + 1'b1);
      end
      for (int step = 0; step < PORTS; step++) begin
        port = (first + step) % PORTS;
        for (int index = 0; index < READ_BANKS; index++) begin
          candidate[step][index] = greedy[port] == '0 && request[port][index]
                                   && (reachable[0][index] | reachable[1][index] | reachable[2][index] | reachable[3][index]);
        end
      end
    end

    // Take the first candidate, port order before bank order
    always_comb begin
      logic found;
      found = 1'b0;
      chosen = '0;
      for (int step = 0; step < PORTS; step++) begin
        for (int index = 0; index < READ_BANKS; index++) begin
          if (candidate[step][index] && !found) begin
            found = 1'b1;
            chosen[step][index] = 1'b1;
          end
        end
      end
      taken = chosen[0] | chosen[1] | chosen[2] | chosen[3];
    end

    // Apply the move
    always_comb begin
      int port;
      for (int holder = 0; holder < PORTS; holder++) begin
        match_by_order[first][holder] = (greedy[holder] & ~taken)
                                        | (destination[holder] & {READ_BANKS{(greedy[holder] & taken) != '0}});
      end
      for (int step = 0; step < PORTS; step++) begin
        port = (first + step) % PORTS;
        match_by_order[first][port] = match_by_order[first][port] | chosen[step];
      end
    end
  end

  // Pick the order whose first port the slot names
  read_set_t [PORTS-1:0] match;
  read_set_t             read_bank_enable_next;

  always_comb begin
    match = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int first = 0; first < PORTS; first++) begin
        match[port] = match[port] | (match_by_order[first][port] & {READ_BANKS{first_onehot[first]}});
      end
    end
    read_bank_enable_next = match[0] | match[1] | match[2] | match[3];
  end

  // Map read banks to banks for the grants
  // Read bank j is (t + 5 + j) mod 8, so it is selected by bit (b - 5 - j) mod 8 of the one-hot slot.
  logic [PORTS-1:0][BANKS-1:0] grant_next;

  always_comb begin
    grant_next = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < READ_BANKS; index++) begin
          grant_next[port][bank] = grant_next[port][bank]
                                   | (match[port][index] & port_slot[port][(bank + 2 * BANKS - 5 - index) % BANKS]);
        end
      end
    end
  end

  // Register the match by read bank and by bank
  read_set_t read_bank_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_grant <= '0;
      matched <= '0;
      read_bank_enable <= '0;
    end else begin
      rd_grant <= grant_next;
      matched <= match;
      read_bank_enable <= read_bank_enable_next;
    end
  end

  // Register the matched cells by read bank
  // Ports that share a read ask for the same cell, so the OR gives that cell.
  logic [READ_BANKS-1:0][7:0] matched_cell;
  logic [READ_BANKS-1:0][7:0] read_bank_cell;

  always_comb begin
    matched_cell = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        matched_cell[index] = matched_cell[index] | (rd_need_cell[port][index] & {8{match[port][index]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_cell <= matched_cell;
  end

  // Show the reads of this cycle to the ports, which may join them
  assign rd_read = read_bank_enable;
  assign rd_read_cell = read_bank_cell;

  // Map read banks to banks in front of the banks
  // Read bank j of the previous cycle is (t + 4 + j) mod 8 in this one. The mapping sits after the register to keep it off the match path.
  logic [BANKS-1:0][READ_BANKS-1:0] read_hit;

  always_comb begin
    read_enable = '0;
    read_cell = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        read_hit[bank][index] = read_bank_enable[index] && slot_onehot[(bank + 2 * BANKS - 4 - index) % BANKS];
        read_enable[bank] = read_enable[bank] | read_hit[bank][index];
        read_cell[bank] = read_cell[bank] | (read_bank_cell[index] & {8{read_hit[bank][index]}});
      end
    end
  end

endmodule
