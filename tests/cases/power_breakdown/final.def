VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
- clkbuf_0 BUFx12_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_a.u_icg ICGx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_a.r0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_a.r1 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- _1_ NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_m.u_macro fakeram_256x128 + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 6 ;
- core_clk ( PIN core_clk ) ( clkbuf_0 A ) ( u_m.u_macro clk ) + USE CLOCK ;
- clk1 ( clkbuf_0 Y ) ( u_a.u_icg CLK ) ( u_a.r1 CLK ) + USE CLOCK ;
- gclk ( u_a.u_icg GCLK ) ( u_a.r0 CLK ) + USE CLOCK ;
- q0 ( u_a.r0 QN ) ( hold1 A ) ( _1_ A ) ;
- si1 ( hold1 Y ) ( u_a.r1 SI ) ;
- en ( _1_ Y ) ( u_a.u_icg ENA ) ;
END NETS
END DESIGN
