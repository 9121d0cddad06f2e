VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bwr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200232 582660 ) ;
COMPONENTS 2 ;
    - u_port0 bwr_port + FIXED ( 0 456840 ) N ;
    - u_port3 bwr_port + FIXED ( 0 0 ) FS ;
END COMPONENTS
PINS 2 ;
    - west_valid[0] + NET west_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 521844 ) N ;
    - east_valid[6] + NET east_valid[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 200190 60816 ) N ;
END PINS
NETS 2 ;
    - west_valid[0] ( PIN west_valid[0] ) ( u_port0 west_valid[0] ) + USE SIGNAL ;
    - east_valid[6] ( PIN east_valid[6] ) ( u_port3 east_valid[0] ) + USE SIGNAL ;
END NETS
END DESIGN
