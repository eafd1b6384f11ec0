// Empty model of the kit's I/O ground pad, which has no signal pins.
module sg13g2_IOPadIOVss;
endmodule
