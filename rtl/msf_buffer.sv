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
  input  logic [PORTS-1:0][3:0]            rd_need,
  input  logic [PORTS-1:0][3:0][7:0]       rd_need_cell,
  input  logic [PORTS-1:0][3:0][3:0]       rd_need_older,
  output logic [PORTS-1:0][BANKS-1:0]      rd_grant,
  output logic [3:0]                       rd_read,
  output logic [3:0][7:0]                  rd_read_cell,
  input  logic [PORTS-1:0][3:0]            rd_join,
  input  logic [PORTS-1:0][4:0]            port_depth,
  input  logic [PORTS-1:0]                 rd_start,
  output logic [PORTS-1:0]                 rd_data_valid,
  output logic [PORTS-1:0][127:0]          rd_data
);

  // Slot counter, with its one-hot copies for the crossbars
  logic [BANKS-1:0] slot_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      slot_onehot <= BANKS'(1);
    end else begin
      slot <= slot + 3'd1;
      slot_onehot <= {slot_onehot[BANKS-2:0], slot_onehot[BANKS-1]};
    end
  end

  // First port of the allocator's order
  // The order rotates every cycle. A port whose scheduler holds five or more
  // packets in its order has fallen behind, and the port with the most goes
  // first, so that it catches up and reads its multicast packets together
  // with the other ports again. Above ten the ports count as equal, because
  // a port that is offered more than its line rate stays that full and must
  // not keep the first place. A port whose output waits for the first beat
  // of a packet goes before that until the beat is granted, so that ports
  // behind cannot hold up the start of a packet.
  logic [1:0]            rotation;
  logic [PORTS-1:0][4:0] depth_key;
  logic [PORTS-1:0]      first_onehot;
  logic                  first_starting;
  logic [PORTS-1:0]      leader;
  logic [PORTS-1:0]      starting;
  logic [PORTS-1:0]      starting_first;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (port_depth[port] >= 5'd10) begin
        depth_key[port] = 5'd10;
      end else if (port_depth[port] >= 5'd5) begin
        depth_key[port] = port_depth[port];
      end else begin
        depth_key[port] = '0;
      end
    end
  end

  always_comb begin
    logic [1:0] place;
    logic [1:0] other_place;
    for (int port = 0; port < PORTS; port++) begin
      starting[port] = rd_start[port] && rd_need[port] != '0;
    end
    for (int port = 0; port < PORTS; port++) begin
      leader[port] = 1'b1;
      starting_first[port] = starting[port];
      place = 2'(port) - rotation;
      for (int other = 0; other < PORTS; other++) begin
        other_place = 2'(other) - rotation;
        if (other != port && (depth_key[other] > depth_key[port]
                              || (depth_key[other] == depth_key[port] && other_place < place))) begin
          leader[port] = 1'b0;
        end
        if (other != port && starting[other] && other_place < place) begin
          starting_first[port] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 2'd1;
      first_onehot <= PORTS'(1);
      first_starting <= 1'b0;
    end else begin
      rotation <= rotation + 2'd1;
      first_onehot <= (starting != '0) ? starting_first : leader;
      first_starting <= starting != '0;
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
        write_select[bank][writer] = wr_valid[writer] && slot_onehot[(bank + BANKS - writer) % BANKS];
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

  // Read allocator
  logic [BANKS-1:0]      read_enable;
  logic [BANKS-1:0][7:0] read_cell;

  msf_buffer_alloc u_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_onehot    (slot_onehot),
    .first_onehot   (first_onehot),
    .first_starting (first_starting),
    .rd_need        (rd_need),
    .rd_need_cell   (rd_need_cell),
    .rd_need_older  (rd_need_older),
    .rd_grant       (rd_grant),
    .rd_read        (rd_read),
    .rd_read_cell   (rd_read_cell),
    .read_enable    (read_enable),
    .read_cell      (read_cell)
  );

  // Map each port's join from read banks to banks
  // Read bank j of this cycle is bank (t + 4 + j) mod 8. A port joins only while it has no grant.
  logic [PORTS-1:0][BANKS-1:0] join_select;

  always_comb begin
    join_select = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < 4; index++) begin
          join_select[port][bank] = join_select[port][bank]
                                    | (rd_join[port][index] & slot_onehot[(bank + 2 * BANKS - 4 - index) % BANKS]);
        end
      end
    end
  end

  // Delay the grants to line up with the banks' data
  logic [PORTS-1:0][BANKS-1:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      rd_data_valid <= '0;
    end else begin
      read_select <= rd_grant | join_select;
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
  // An idle port selects no bank, so its multiplexer gives zero and the crossbar stops toggling. The
  // register loads only with a selected bank and holds its last beat between reads, which the port
  // never takes without rd_data_valid.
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
    for (int port = 0; port < PORTS; port++) begin
      if (read_select[port] != '0) begin
        rd_data[port] <= read_data_next[port];
      end
    end
  end

endmodule
