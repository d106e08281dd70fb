// Small case for the repair stages' slew report: net n1 drives a cell input
// (u2/A) and an output port (z); u2 drives the output port y. With a low
// slew limit, ports and cell pins are both among the violators.
module slew_ports (a, y, z);
  input a;
  output y;
  output z;
  wire n1;
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u2 (.A(n1), .Y(y));
  assign z = n1;
endmodule
