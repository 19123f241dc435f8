// the core clock of a proof, which toggles at every step of the solver
module step_clock (
  output reg clock
);

  initial clock = 1'b0;

  always @($global_clock)
    clock <= !clock;

endmodule
