module coverage_wires (
  input  logic a,
  output logic y
);

  assign y = ~a;

endmodule
