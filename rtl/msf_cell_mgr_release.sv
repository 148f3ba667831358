// Release queues and chain walker

module msf_cell_mgr_release
  import msf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PORTS-1:0]      rel_valid,
  input  logic [PORTS-1:0][7:0] rel_cell,
  input  logic                  sw_rel_valid,
  input  logic [7:0]            sw_rel_cell,
  output logic                  sw_rel_ready,
  output logic [7:0]            walk_cell,
  input  logic [7:0]            walk_next,
  input  logic                  walk_last,
  input  logic                  walk_complete,
  output logic                  free_valid,
  output logic [7:0]            free_cell
);

  // Queues from the writers, without back-pressure
  logic [PORTS-1:0]      writer_queue_valid;
  logic [PORTS-1:0][7:0] writer_queue_cell;
  logic [PORTS-1:0]      writer_queue_pop;

  for (genvar writer = 0; writer < PORTS; writer++) begin : g_writer_queue
    msf_cell_mgr_queue #(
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
      .full      (),
      .count     ()
    );
  end

  // Queue from the switch controller
  logic       switch_queue_valid;
  logic [7:0] switch_queue_cell;
  logic       switch_queue_pop;
  logic       switch_queue_full;

  msf_cell_mgr_queue #(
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
  // Writer chains are always complete and go first. A switch chain waits on
  // an incomplete cell, because its writer is still filling it.
  logic       writer_active;
  logic [7:0] writer_cell;
  logic       switch_active;
  logic [7:0] switch_cell;
  logic [1:0] writer_pointer;
  logic       step_writer;
  logic       step_switch;
  logic       load_writer;
  logic [1:0] load_port;

  assign walk_cell = writer_active ? writer_cell : switch_cell;
  assign step_writer = writer_active & walk_complete;
  assign step_switch = !writer_active & switch_active & walk_complete;

  // Pick the next writer queue
  always_comb begin
    load_writer = 1'b0;
    load_port = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (writer_queue_valid[2'(writer_pointer + 2'(offset))]) begin
        load_writer = !writer_active;
        load_port = 2'(writer_pointer + 2'(offset));
      end
    end
    writer_queue_pop = '0;
    if (load_writer) begin
      writer_queue_pop[load_port] = 1'b1;
    end
  end

  assign switch_queue_pop = !switch_active & switch_queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      switch_active <= 1'b0;
      writer_pointer <= '0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= step_writer | step_switch;
      if (load_writer) begin
        writer_active <= 1'b1;
        writer_pointer <= load_port + 2'd1;
      end else if (step_writer & walk_last) begin
        writer_active <= 1'b0;
      end
      if (switch_queue_pop) begin
        switch_active <= 1'b1;
      end else if (step_switch & walk_last) begin
        switch_active <= 1'b0;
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
    if (switch_queue_pop) begin
      switch_cell <= switch_queue_cell;
    end else if (step_switch) begin
      switch_cell <= walk_next;
    end
  end

endmodule
