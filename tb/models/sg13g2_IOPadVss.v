// Empty model of the kit's core ground pad, which has no signal pins.
module sg13g2_IOPadVss;
endmodule
