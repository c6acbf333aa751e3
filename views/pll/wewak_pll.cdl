* wewak_pll: black box of the analog team's PLL for LVS, pins in the order REF EN DIV<5:0> CLK LOCK VDDA VSSA
.SUBCKT wewak_pll REF EN DIV<5> DIV<4> DIV<3> DIV<2> DIV<1> DIV<0> CLK LOCK VDDA VSSA
.ENDS wewak_pll
