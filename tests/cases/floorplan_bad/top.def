VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rast_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 537408 266760 ) ;
COMPONENTS 7 ;
- u_lane0 rast_lane + FIXED ( 9504 139320 ) FS ;
- u_lane1 rast_lane + FIXED ( 184032 139320 ) N ;
- u_lane2 rast_lane + FIXED ( 360720 139320 ) FS ;
- u_lane3 rast_lane + FIXED ( 9504 11880 ) N ;
- u_lane4 rast_lane + FIXED ( 184032 11880 ) N ;
- u_lane5 rast_lane + FIXED ( 363312 11880 ) N ;
- u_monitor_buffer BUFx2_ASAP7_75t_R + PLACED ( 200016 5130 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 190012 0 ) N ;
- trap_shf_valid + NET trap_shf_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 134412 ) N ;
- pix0_valid + NET pix0_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 537408 100012 ) N ;
- pix1_valid + NET pix1_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 537408 200012 ) N ;
END PINS
BLOCKAGES 2 ;
- PLACEMENT RECT ( 188082 0 ) ( 218082 30000 ) ;
- LAYER M1 RECT ( 188082 0 ) ( 218082 30000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M3 72 + SHAPE STRIPE ( 200000 0 ) ( 200000 30000 ) ;
END SPECIALNETS
END DESIGN
