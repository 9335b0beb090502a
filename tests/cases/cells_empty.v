// A module with ports and no cells.
module cells_empty (
  input  wire a,
  output wire y
);
  assign y = a;
endmodule
