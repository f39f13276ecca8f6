VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN long_clock_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
COMPONENTS 3 ;
    - driver sg13g2_buf_1 + PLACED ( 10080 10000 ) N ;
    - near sg13g2_dfrbpq_1 + PLACED ( 20160 10000 ) N ;
    - far sg13g2_dfrbpq_1 + PLACED ( 1980000 1980000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( driver A ) + USE SIGNAL ;
    - clk_far ( driver X ) ( near CLK ) ( far CLK ) + USE CLOCK ;
    - d ( PIN d ) ( near D ) + USE SIGNAL ;
    - middle ( near Q ) ( far D ) + USE SIGNAL ;
    - q ( far Q ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
