`timescale 1ns / 1ps

module bondpad_70x70 (
  inout wire pad
);
endmodule
