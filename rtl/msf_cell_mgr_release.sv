// Release queues and chain walker

module msf_cell_mgr_release
  import msf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PORTS-1:0]      rel_valid,
  input  logic [PORTS-1:0][7:0] rel_cell,
  output logic [PORTS-1:0]      rel_room,
  input  logic                  sw_rel_valid,
  input  logic [7:0]            sw_rel_cell,
  output logic                  sw_rel_ready,
  output logic [7:0]            walk_cell,
  input  logic [7:0]            walk_next,
  input  logic                  walk_last,
  input  logic                  walk_complete,
  output logic [7:0]            probe_cell,
  input  logic                  probe_complete,
  output logic                  free_valid,
  output logic [7:0]            free_cell
);

  // Queues from the writers
  logic [PORTS-1:0]      writer_queue_valid;
  logic [PORTS-1:0][7:0] writer_queue_cell;
  logic [PORTS-1:0]      writer_queue_pop;
  logic [PORTS-1:0]      writer_queue_full;

  for (genvar writer = 0; writer < PORTS; writer++) begin : g_writer_queue
    msf_queue #(
      .WIDTH        (8),
      .DEPTH        (4),
      .POINTER_BITS (2)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (rel_valid[writer]),
      .push_data (rel_cell[writer]),
      .pop       (writer_queue_pop[writer]),
      .valid     (writer_queue_valid[writer]),
      .data      (writer_queue_cell[writer]),
      .full      (writer_queue_full[writer]),
      .count     ()
    );
  end

  // Hold a writer's next release while its queue is full
  // Long chains of the other writers can still keep a queue waiting for a
  // while. A writer releases at most once in five cycles, so a room flag
  // one cycle old still leaves a place for the release that it lets go.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_room <= '1;
    end else begin
      rel_room <= ~writer_queue_full;
    end
  end

  // Queue from the switch controller
  logic       switch_queue_valid;
  logic [7:0] switch_queue_cell;
  logic       switch_queue_pop;
  logic       switch_queue_full;

  msf_queue #(
    .WIDTH        (8),
    .DEPTH        (4),
    .POINTER_BITS (2)
  ) u_switch_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (sw_rel_valid),
    .push_data (sw_rel_cell),
    .pop       (switch_queue_pop),
    .valid     (switch_queue_valid),
    .data      (switch_queue_cell),
    .full      (switch_queue_full),
    .count     ()
  );

  assign sw_rel_ready = !switch_queue_full;

  // Walk state
  // Writer chains are always complete and go first. A switch chain that
  // reaches a cell still being written is set aside in a parking slot with
  // the cell it reached, so that a paused sender never holds up the other
  // releases. Parked chains are probed in turn and resume once complete.
  localparam int PARK_SLOTS = 4;

  logic                       writer_active;
  logic [7:0]                 writer_cell;
  logic                       switch_active;
  logic [7:0]                 switch_cell;
  logic [1:0]                 writer_pointer;
  logic                       step_writer;
  logic                       step_switch;
  logic                       load_writer;
  logic [1:0]                 load_port;
  logic [PARK_SLOTS-1:0]      park_valid;
  logic [PARK_SLOTS-1:0][7:0] park_cell;
  logic [1:0]                 probe_pointer;
  logic                       park_any_free;
  logic [1:0]                 park_free_slot;
  logic                       park_now;
  logic                       load_park;

  assign walk_cell = writer_active ? writer_cell : switch_cell;
  assign step_writer = writer_active & walk_complete;
  assign step_switch = !writer_active & switch_active & walk_complete;

  // Pick the next writer queue
  // The next chain loads in the cycle that frees the last cell of the one
  // before, so the walker frees a writer cell in every cycle. Writers release
  // at most once in five cycles each, so their queues drain.
  logic writer_free;

  assign writer_free = !writer_active | (step_writer & walk_last);

  always_comb begin
    load_writer = 1'b0;
    load_port = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (writer_queue_valid[2'(writer_pointer + 2'(offset))]) begin
        load_writer = writer_free;
        load_port = 2'(writer_pointer + 2'(offset));
      end
    end
    writer_queue_pop = '0;
    if (load_writer) begin
      writer_queue_pop[load_port] = 1'b1;
    end
  end

  // Find a free parking slot
  always_comb begin
    park_any_free = 1'b0;
    park_free_slot = '0;
    for (int slot = PARK_SLOTS - 1; slot >= 0; slot--) begin
      if (!park_valid[slot]) begin
        park_any_free = 1'b1;
        park_free_slot = 2'(slot);
      end
    end
  end

  // Park an incomplete switch chain, or wait on it while every slot is taken
  // A slot frees within a few cycles of its writer finishing the cell, and at
  // most one chain per writer is open, so the wait is short.
  assign park_now = !writer_active & switch_active & !walk_complete & park_any_free;

  // Resume a parked chain ahead of new releases, which are younger
  assign probe_cell = park_cell[probe_pointer];
  assign load_park = !switch_active & park_valid[probe_pointer] & probe_complete;
  assign switch_queue_pop = !switch_active & !load_park & switch_queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      switch_active <= 1'b0;
      writer_pointer <= '0;
      free_valid <= 1'b0;
      park_valid <= '0;
      probe_pointer <= '0;
    end else begin
      free_valid <= step_writer | step_switch;
      if (load_writer) begin
        writer_active <= 1'b1;
        writer_pointer <= load_port + 2'd1;
      end else if (step_writer & walk_last) begin
        writer_active <= 1'b0;
      end
      if (load_park | switch_queue_pop) begin
        switch_active <= 1'b1;
      end else if ((step_switch & walk_last) | park_now) begin
        switch_active <= 1'b0;
      end
      if (|park_valid) begin
        probe_pointer <= probe_pointer + 2'd1;
      end
      if (load_park) begin
        park_valid[probe_pointer] <= 1'b0;
      end
      if (park_now) begin
        park_valid[park_free_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_cell <= walk_cell;
    if (load_writer) begin
      writer_cell <= writer_queue_cell[load_port];
    end else if (step_writer) begin
      writer_cell <= walk_next;
    end
    if (load_park) begin
      switch_cell <= probe_cell;
    end else if (switch_queue_pop) begin
      switch_cell <= switch_queue_cell;
    end else if (step_switch) begin
      switch_cell <= walk_next;
    end
    if (park_now) begin
      park_cell[park_free_slot] <= switch_cell;
    end
  end

endmodule
