// Bond pad of the pad ring, which has no function in simulation

module bondpad_70x70 (
  input wire pad
);
endmodule
