VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 X ) ( flop_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) Via1_YY
      NEW Metal3 ( 5000 1000 ) ( * 4000 ) ;
    - data_in ( PIN data_in ) ( flop_0 D ) + USE SIGNAL ;
    - inner ( flop_0 Q ) ( inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
