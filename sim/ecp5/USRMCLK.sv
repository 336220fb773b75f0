// ECP5 configuration clock access

/* verilator lint_off UNUSEDSIGNAL */
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);
  timeunit 1ps;
  timeprecision 1fs;

  // The configuration clock pin has no port, so a testbench reads this net
  // by its hierarchical name. USRMCLKTS high releases the pin.
  wire MCLK;

  assign MCLK = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule
