module clock_slew_inputs ();
endmodule
