// Empty model of the kit's core supply pad, which has no signal pins.
module sg13g2_IOPadVdd;
endmodule
