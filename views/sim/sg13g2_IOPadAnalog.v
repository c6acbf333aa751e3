// The analog pad passes its bond pad straight to the PLL supply and has no
// logic function, so its pins are left as plain inout ports.
module sg13g2_IOPadAnalog (iovdd, iovss, vdd, vss, pad, padres);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  inout pad;
  inout padres;
endmodule
