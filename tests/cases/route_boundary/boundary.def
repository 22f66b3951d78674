VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boundary ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5700 2700 ) ;
GCELLGRID X 0 DO 11 STEP 570 ;
GCELLGRID Y 0 DO 5 STEP 570 ;
COMPONENTS 6 ;
- u1 INVx1_ASAP7_75t_R + PLACED ( 550 0 ) N ;
- u2 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u3 INVx1_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
- u4 INVx1_ASAP7_75t_R + PLACED ( 2500 0 ) N ;
- u5 INVx1_ASAP7_75t_R + PLACED ( 3200 0 ) N ;
- u6 INVx1_ASAP7_75t_R + PLACED ( 4000 400 ) N ;
END COMPONENTS
PINS 1 ;
- port_in + NET on_port_line + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 1140 ) N ;
END PINS
NETS 5 ;
- on_x_line ( u1 A ) ( u2 Y )
  + ROUTED M1 ( 570 135 ) ( 570 1500 ) ;
- off_line ( u3 A ) ( u2 A )
  + ROUTED M1 ( 1530 135 ) ( 1530 1500 ) ;
- line_off_pin ( u4 A ) ( u5 Y )
  + ROUTED M2 ( 2530 135 ) ( 2850 135 ) ;
- on_y_line ( u6 A ) ( u5 A )
  + ROUTED M1 ( 4030 570 ) ( 4030 2000 ) ;
- on_port_line ( PIN port_in ) ( u3 Y )
  + ROUTED M4 ( 12 1140 ) ( 1000 1140 ) ;
END NETS
END DESIGN
