// Packet buffer

module msf_buffer
  import msf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  output logic [2:0]                       slot,
  input  logic [PORTS-1:0]                 wr_valid,
  input  logic [PORTS-1:0][7:0]            wr_cell,
  input  logic [PORTS-1:0][127:0]          wr_data,
  input  logic [PORTS-1:0][BANKS-1:0]      rd_need,
  input  logic [PORTS-1:0][BANKS-1:0][7:0] rd_need_cell,
  input  logic [PORTS-1:0][BANKS-1:0][4:0] rd_need_age,
  output logic [PORTS-1:0][BANKS-1:0]      rd_grant,
  output logic [PORTS-1:0]                 rd_data_valid,
  output logic [PORTS-1:0][127:0]          rd_data
);

  localparam int READ_BANKS = 4;

  // Lowest set bit of a read-bank vector
  function automatic logic [READ_BANKS-1:0] lowest(input logic [READ_BANKS-1:0] value);
    return value & (~value + 1'b1);
  endfunction

  // Match the ports to the read banks for one fixed port order
  function automatic logic [PORTS-1:0][READ_BANKS-1:0] match_ports(
    input logic [1:0]                                    first,
    input logic [PORTS-1:0][READ_BANKS-1:0]              request,
    input logic [PORTS-1:0][READ_BANKS-1:0][READ_BANKS-1:0] older
  );
    logic [PORTS-1:0][READ_BANKS-1:0] match;
    logic [READ_BANKS-1:0]            free;
    logic [READ_BANKS-1:0]            open;
    logic [1:0]                       port;
    logic                             moved;

    match = '0;
    free = '1;

    // Give each port in turn its oldest beat among the banks still free
    for (int step = 0; step < PORTS; step++) begin
      port = first + 2'(step);
      open = request[port] & free;
      for (int bank = 0; bank < READ_BANKS; bank++) begin
        if (open[bank] && (older[port][bank] | ~open) == '1) begin
          match[port][bank] = 1'b1;
        end
      end
      free = free & ~match[port];
    end

    // Move one holder to a free bank so that a port left without one gets the holder's bank
    moved = 1'b0;
    for (int step = 0; step < PORTS; step++) begin
      port = first + 2'(step);
      for (int bank = 0; bank < READ_BANKS; bank++) begin
        for (int holder = 0; holder < PORTS; holder++) begin
          if (!moved && match[port] == '0 && request[port][bank] && match[holder][bank]
              && (request[holder] & free) != '0) begin
            moved = 1'b1;
            match[holder] = lowest(request[holder] & free);
            match[port] = READ_BANKS'(1) << bank;
          end
        end
      end
    end

    return match;
  endfunction

  // Slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // Write crossbar: bank i takes writer (i - t) mod 8 when that is 0 to 3
  logic [BANKS-1:0][PORTS-1:0] write_select;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][7:0]       bank_write_cell;
  logic [BANKS-1:0][127:0]     bank_write_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int writer = 0; writer < PORTS; writer++) begin
        write_select[bank][writer] = wr_valid[writer] && slot == 3'(bank - writer);
      end
    end
  end

  always_comb begin
    bank_write = '0;
    bank_write_cell = '0;
    bank_write_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int writer = 0; writer < PORTS; writer++) begin
        bank_write[bank] = bank_write[bank] | write_select[bank][writer];
        bank_write_cell[bank] = bank_write_cell[bank] | (wr_cell[writer] & {8{write_select[bank][writer]}});
        bank_write_data[bank] = bank_write_data[bank] | (wr_data[writer] & {128{write_select[bank][writer]}});
      end
    end
  end

  // Banks read in the next cycle, the first of them closing soonest
  logic [READ_BANKS-1:0][2:0] read_bank;

  always_comb begin
    for (int index = 0; index < READ_BANKS; index++) begin
      read_bank[index] = slot + 3'(5 + index);
    end
  end

  // Requests and ages by read bank
  // A port's need for the bank granted to it last cycle still shows that beat, so it is ignored.
  logic [PORTS-1:0][READ_BANKS-1:0]                  request;
  logic [PORTS-1:0][READ_BANKS-1:0][4:0]             age;
  logic [PORTS-1:0][READ_BANKS-1:0][READ_BANKS-1:0]  older;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        request[port][index] = rd_need[port][read_bank[index]] & ~rd_grant[port][read_bank[index]];
        age[port][index] = rd_need_age[port][read_bank[index]];
      end
    end
  end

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

  // Match for every port order and keep the one whose first port the slot names
  logic [PORTS-1:0][PORTS-1:0][READ_BANKS-1:0] match_by_order;
  logic [PORTS-1:0][READ_BANKS-1:0]            match;

  always_comb begin
    for (int first = 0; first < PORTS; first++) begin
      match_by_order[first] = match_ports(2'(first), request, older);
    end
  end

  assign match = match_by_order[slot[1:0]];

  // Grants, addresses and enables by bank
  logic [PORTS-1:0][BANKS-1:0] grant_next;
  logic [BANKS-1:0]            read_enable_next;
  logic [BANKS-1:0][7:0]       read_cell_next;

  always_comb begin
    grant_next = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < READ_BANKS; index++) begin
        grant_next[port][read_bank[index]] = grant_next[port][read_bank[index]] | match[port][index];
      end
    end
  end

  always_comb begin
    read_enable_next = '0;
    read_cell_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        read_enable_next[bank] = read_enable_next[bank] | grant_next[port][bank];
        read_cell_next[bank] = read_cell_next[bank] | (rd_need_cell[port][bank] & {8{grant_next[port][bank]}});
      end
    end
  end

  // Register the match, then the selects that line up with the banks' data
  logic [BANKS-1:0]            read_enable;
  logic [BANKS-1:0][7:0]       read_cell;
  logic [PORTS-1:0][BANKS-1:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_grant <= '0;
      read_enable <= '0;
      read_cell <= '0;
      read_select <= '0;
      rd_data_valid <= '0;
    end else begin
      rd_grant <= grant_next;
      read_enable <= read_enable_next;
      read_cell <= read_cell_next;
      read_select <= rd_grant;
      for (int port = 0; port < PORTS; port++) begin
        rd_data_valid[port] <= |read_select[port];
      end
    end
  end

  // Banks
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0][127:0] bank_read_data;

  assign bank_enable = bank_write | read_enable;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_address[bank] = bank_write_cell[bank] | read_cell[bank];
    end
  end

  msf_bank_ram u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  msf_bank_ram u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  msf_bank_ram u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  msf_bank_ram u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  msf_bank_ram u_bank4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  msf_bank_ram u_bank5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  msf_bank_ram u_bank6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  msf_bank_ram u_bank7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  // Read crossbar into each port's data register
  // An idle port selects no bank, so its register holds zero and the crossbar stops toggling.
  logic [PORTS-1:0][127:0] read_data_next;

  always_comb begin
    read_data_next = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_data_next[port] = read_data_next[port] | (bank_read_data[bank] & {128{read_select[port][bank]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= read_data_next;
  end

endmodule
