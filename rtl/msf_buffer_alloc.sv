// Read allocator

module msf_buffer_alloc
  import msf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [BANKS-1:0]                 slot_onehot,
  input  logic [PORTS-1:0]                 first_onehot,
  input  logic [PORTS-1:0][BANKS-1:0]      rd_need,
  input  logic [PORTS-1:0][BANKS-1:0][7:0] rd_need_cell,
  input  logic [PORTS-1:0][BANKS-1:0][4:0] rd_need_age,
  output logic [PORTS-1:0][BANKS-1:0]      rd_grant,
  output logic [BANKS-1:0]                 read_enable,
  output logic [BANKS-1:0][7:0]            read_cell
);

  localparam int READ_BANKS = 4;

  typedef logic [READ_BANKS-1:0] read_set_t;

  // Lowest set bit of a read-bank vector
  function automatic read_set_t lowest(input read_set_t value);
    return value & (~value + 1'b1);
  endfunction

  // Keep a copy of the slot for each port
  // The copies cut the fan-out of the slot on the path into the match.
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

  // Map read bank j to its bank
  // Bank j is (t + 5 + j) mod 8, so it is selected by bit (b - 5 - j) mod 8 of the one-hot slot.
  logic [PORTS-1:0][READ_BANKS-1:0][BANKS-1:0] bank_select;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_select[port][index][bank] = port_slot[port][(bank + 2 * BANKS - 5 - index) % BANKS];
        end
      end
    end
  end

  // Rotate requests and ages into read-bank order
  // A port's need for the bank granted to it last cycle still shows that beat, so it is ignored.
  logic [PORTS-1:0][BANKS-1:0]                request_by_bank;
  read_set_t [PORTS-1:0]                      request;
  logic [PORTS-1:0][READ_BANKS-1:0][4:0]      age;
  logic [PORTS-1:0][READ_BANKS-1:0][7:0]      need_cell;

  assign request_by_bank = rd_need & ~rd_grant;

  always_comb begin
    request = '0;
    age = '0;
    need_cell = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          request[port][index] = request[port][index] | (request_by_bank[port][bank] & bank_select[port][index][bank]);
          age[port][index] = age[port][index] | (rd_need_age[port][bank] & {5{bank_select[port][index][bank]}});
          need_cell[port][index] = need_cell[port][index] | (rd_need_cell[port][bank] & {8{bank_select[port][index][bank]}});
        end
      end
    end
  end

  // Compare ages within each port
  logic [PORTS-1:0][READ_BANKS-1:0][READ_BANKS-1:0] older;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        for (int other = 0; other < READ_BANKS; other++) begin
          if (other == index) begin
            older[port][index][other] = 1'b1;
          end else if (other > index) begin
            older[port][index][other] = age[port][index] <= age[port][other];
          end else begin
            older[port][index][other] = age[port][index] < age[port][other];
          end
        end
      end
    end
  end

  // Match for each fixed port order
  read_set_t [PORTS-1:0][PORTS-1:0] match_by_order;

  for (genvar first = 0; first < PORTS; first++) begin : g_order
    read_set_t [PORTS-1:0] greedy;
    read_set_t             free;
    read_set_t [PORTS-1:0] movable;
    logic [PORTS-1:0][READ_BANKS-1:0] candidate;
    logic [PORTS-1:0][READ_BANKS-1:0] chosen;
    read_set_t [PORTS-1:0] destination;

    // Give each port in turn its oldest beat among the banks still free
    always_comb begin
      read_set_t open;
      read_set_t available;
      int port;
      available = '1;
      greedy = '0;
      for (int step = 0; step < PORTS; step++) begin
        port = (first + step) % PORTS;
        open = request[port] & available;
        for (int index = 0; index < READ_BANKS; index++) begin
          greedy[port][index] = open[index] && (older[port][index] | ~open) == '1;
        end
        available = available & ~greedy[port];
      end
      free = available;
    end

    // Find a port left without a bank whose bank's holder can move to a free one
    always_comb begin
      int port;
      for (int holder = 0; holder < PORTS; holder++) begin
        movable[holder] = greedy[holder] & {READ_BANKS{(request[holder] & free) != '0}};
        destination[holder] = lowest(request[holder] & free);
      end
      for (int step = 0; step < PORTS; step++) begin
        port = (first + step) % PORTS;
        for (int index = 0; index < READ_BANKS; index++) begin
          candidate[step][index] = greedy[port] == '0 && request[port][index]
                                   && (movable[0][index] | movable[1][index] | movable[2][index] | movable[3][index]);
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
    end

    // Apply the move
    always_comb begin
      read_set_t taken;
      int port;
      taken = '0;
      for (int step = 0; step < PORTS; step++) begin
        taken = taken | chosen[step];
      end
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

  // Pick the order whose first port the slot names, and map read banks to banks, in one step
  logic [PORTS-1:0][READ_BANKS-1:0][BANKS-1:0] order_select;
  logic [PORTS-1:0][BANKS-1:0]                 grant_next;
  logic [BANKS-1:0]                            read_enable_next;
  read_set_t [PORTS-1:0]                       match;

  always_comb begin
    for (int first = 0; first < PORTS; first++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        order_select[first][index] = bank_select[first][index] & {BANKS{first_onehot[first]}};
      end
    end
  end

  always_comb begin
    grant_next = '0;
    match = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int first = 0; first < PORTS; first++) begin
        for (int index = 0; index < READ_BANKS; index++) begin
          grant_next[port] = grant_next[port] | (order_select[first][index] & {BANKS{match_by_order[first][port][index]}});
        end
        match[port] = match[port] | (match_by_order[first][port] & {READ_BANKS{first_onehot[first]}});
      end
    end
  end

  always_comb begin
    read_enable_next = '0;
    for (int port = 0; port < PORTS; port++) begin
      read_enable_next = read_enable_next | grant_next[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_grant <= '0;
      read_enable <= '0;
    end else begin
      rd_grant <= grant_next;
      read_enable <= read_enable_next;
    end
  end

  // Register the matched cells by read bank, and map them to banks after the register
  // The address mapping sits in front of the banks to keep it off the match path, which is the longest in the block.
  logic [READ_BANKS-1:0][7:0] matched_cell;
  logic [READ_BANKS-1:0][7:0] read_bank_cell;

  always_comb begin
    matched_cell = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        matched_cell[index] = matched_cell[index] | (need_cell[port][index] & {8{match[port][index]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_cell <= matched_cell;
  end

  // Bank j of the previous cycle is (t + 4 + j) mod 8 in this one
  always_comb begin
    read_cell = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        read_cell[bank] = read_cell[bank] | (read_bank_cell[index] & {8{slot_onehot[(bank + 2 * BANKS - 4 - index) % BANKS] & read_enable[bank]}});
      end
    end
  end

endmodule
