// Forward reference in a port connection

module forward_leaf (
  input  logic [7:0] value,
  output logic [7:0] copy
);

  assign copy = value;

endmodule

module forward_top (
  input  logic [7:0] source,
  output logic [7:0] result
);

  for (genvar index = 0; index < 2; index++) begin : g_leaf
    logic [7:0] copy;

    forward_leaf u_leaf (
      .value (late_value),
      .copy  (copy)
    );
  end

  logic [7:0] late_value;

  assign late_value = source;
  assign result = g_leaf[0].copy ^ g_leaf[1].copy;

endmodule
