// Empty model of the kit's I/O supply pad, which has no signal pins.
module sg13g2_IOPadIOVdd;
endmodule
