// ECP5 primary clock buffer

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI && CE;

endmodule
