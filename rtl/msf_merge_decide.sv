// Merge decision stage

module msf_merge_decide (
  input  logic        clk,
  input  logic        rst_n,

  // D: entry after forwarding, with the packet's fields
  input  logic        load,
  input  logic        valid,
  input  logic [1:0]  port,
  input  logic [6:0]  flow,
  input  logic        entry_valid,
  input  logic [63:0] entry,
  input  logic [15:0] seq,
  input  logic        rai,
  input  logic [3:0]  resync_count,

  // W: result of the decision
  output logic        result_valid,
  output logic [1:0]  result_port,
  output logic [6:0]  result_flow,
  output logic        result_write,
  output logic [63:0] result_entry,
  output logic        result_accept,
  output logic        result_late,
  output logic        result_rai
);

  typedef enum logic [2:0] {
    KIND_FIRST,
    KIND_AHEAD,
    KIND_INSIDE,
    KIND_DUPLICATE,
    KIND_LATE,
    KIND_RESYNC
  } kind_t;

  // Entry fields
  logic [15:0] expected;
  logic [31:0] window;
  logic [3:0]  late_count;
  logic        access_unit;
  logic [10:0] spare;

  assign expected = entry[15:0];
  assign window = entry[47:16];
  assign late_count = entry[51:48];
  assign access_unit = entry[52];
  assign spare = entry[63:53];

  // Compare the sequence number with the entry
  logic [15:0] distance;
  logic [15:0] index;
  logic        ahead;
  logic        in_window;
  logic        seen;
  logic        far;
  logic        resync;
  kind_t       kind;

  assign distance = seq - expected;
  assign index = ~distance;
  assign ahead = !distance[15];
  assign in_window = distance[15] & (index[15:5] == 11'd0);
  assign seen = window[index[4:0]];
  assign far = (distance[14:5] != 10'd0) | (distance[4:0] == 5'd31);
  // Compare with at least, not equal, so that an entry whose count already
  // passed a newly lowered RESYNC value still restarts.
  assign resync = (resync_count != 4'd0) & ({1'b0, late_count} + 5'd1 >= {1'b0, resync_count});

  always_comb begin
    if (!entry_valid) begin
      kind = KIND_FIRST;
    end else if (ahead) begin
      kind = KIND_AHEAD;
    end else if (in_window & seen) begin
      kind = KIND_DUPLICATE;
    end else if (in_window) begin
      kind = KIND_INSIDE;
    end else if (resync) begin
      kind = KIND_RESYNC;
    end else begin
      kind = KIND_LATE;
    end
  end

  // Build the new entry
  // The window shift is taken from the low bits of the distance, which the
  // subtraction settles first, so it runs beside the compare.
  logic [31:0] shifted_window;
  logic [31:0] marked_window;

  assign shifted_window = (window << distance[4:0]) << 1;
  assign marked_window = window | (32'd1 << index[4:0]);

  logic [15:0] next_expected;
  logic [31:0] next_window;
  logic [3:0]  next_late_count;
  logic        next_access_unit;
  logic        accept;
  logic        write;
  logic        late;

  always_comb begin
    next_expected = expected;
    next_window = window;
    next_late_count = late_count;
    next_access_unit = access_unit;
    accept = 1'b1;
    write = 1'b1;
    late = 1'b0;
    case (kind)
      KIND_FIRST,
      KIND_RESYNC: begin
        next_expected = seq + 16'd1;
        next_window = 32'd1;
        next_late_count = 4'd0;
        next_access_unit = rai;
      end
      KIND_AHEAD: begin
        next_expected = seq + 16'd1;
        next_window = far ? 32'd1 : (shifted_window | 32'd1);
        next_late_count = 4'd0;
        next_access_unit = rai;
      end
      KIND_INSIDE: begin
        next_window = marked_window;
        next_late_count = 4'd0;
      end
      KIND_DUPLICATE: begin
        accept = 1'b0;
        write = 1'b0;
      end
      default: begin
        next_late_count = (late_count == 4'd15) ? 4'd15 : late_count + 4'd1;
        accept = 1'b0;
        late = 1'b1;
      end
    endcase
  end

  // Register the result (W)
  // The result loads with every request in D, and only the valid bit waits
  // for the info, which keeps the info off the wide enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      result_port <= port;
      result_flow <= flow;
      result_write <= write;
      result_entry <= {entry_valid ? spare : 11'd0, next_access_unit, next_late_count, next_window, next_expected};
      result_accept <= accept;
      result_late <= late;
      result_rai <= rai;
    end
  end

endmodule
