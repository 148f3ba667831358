// Register queue

module msf_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int POINTER_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  valid,
  output logic [WIDTH-1:0]      data,
  output logic                  full,
  output logic [POINTER_BITS:0] count
);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    do_push;
  logic                    do_pop;

  assign valid = (count != '0);
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));
  assign data = entry[read_pointer];
  assign do_push = push & !full;
  assign do_pop = pop & valid;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(do_push) - (POINTER_BITS + 1)'(do_pop);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      entry[write_pointer] <= push_data;
    end
  end

endmodule
