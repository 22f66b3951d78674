// A module with ports and wires but no cell

module dms (
  input  a,
  output y
);

  assign y = a;

endmodule
