module bsp_clamp import bsp_pkg::*; #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  logic             enable,
  output logic [WIDTH-1:0] y
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A(a[i]),
      .B(enable),
      .X(y[i])
    );
  end

endmodule
