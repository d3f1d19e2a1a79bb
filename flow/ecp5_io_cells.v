// port list of the ecp5 bidirectional pad cell, which the ecp5 cell library
// defines only as a techmap; synth_ecp5 maps it to TRELLIS_IO
(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
