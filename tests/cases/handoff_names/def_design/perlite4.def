VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN perlite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 256500 ) ( 166644 256500 ) ( 166644 128250 ) ( 333288 128250 ) ( 333288 0 ) ;
COMPONENTS 2 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - ready_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - key_ready + NET key_ready + DIRECTION OUTPUT + USE SIGNAL ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
END DESIGN
