# Routing session's layout of the splice cases with a new net left without wiring
# expect: eco_new: the router added no wiring
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsfec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA23_1_2_98_98 + RECT M2 ( -63 -9 ) ( 63 9 ) + RECT M3 ( -58 -14 ) ( 58 14 ) + RECT V2 ( 40 -9 ) ( 58 9 ) + RECT V2 ( -58 -9 ) ( -40 9 ) ;
END VIAS
COMPONENTS 6 ;
    - u_driver INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_load NAND2x1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_sink INVx1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - spare_core_01_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 4320 2160 ) N ;
    - spare_core_01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 4860 2160 ) N ;
    - spare_core_01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 5400 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2388 ) N ;
END PINS
SPECIALNETS 2 ;
    - ring_in ( PIN ring_in ) ( u_driver A ) + USE SIGNAL
      + ROUTED M4 24 + SHAPE NONE ( 42 2388 ) ( 2277 2388 )
      NEW M3 18 + SHAPE NONE ( 2277 2253 ) ( 2277 2388 )
      NEW M3 0 + SHAPE NONE ( 2277 2388 ) VIA34
      NEW M2 0 + SHAPE NONE ( 2277 2253 ) VIA23
      NEW M1 0 + SHAPE NONE ( 2277 2253 ) VIA12 ;
    - held_signal ( u_driver Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 18 + SHAPE NONE ( 2304 2181 ) ( 3366 2181 )
      NEW M1 0 + SHAPE NONE ( 2313 2181 ) VIA12
      NEW M1 0 + SHAPE NONE ( 3357 2181 ) VIA12 ;
END SPECIALNETS
NETS 5 ;
    - ring_in ( PIN ring_in ) ( u_driver A ) + USE SIGNAL ;
    - held_signal ( u_driver Y ) ( u_load A ) + USE SIGNAL ;
    - branch_signal ( u_load Y ) ( u_sink A ) ( spare_core_01_nor2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3465 2325 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 3465 2325 ) ( * 2397 )
      NEW M3 ( 3465 2397 ) ( * 2469 )
      NEW M3 ( 3897 2469 ) ( * 2541 )
      NEW M2 ( 3465 2469 ) ( 3897 * )
      NEW M2 ( 3897 2541 ) ( 4401 * )
      NEW M2 ( 3465 2325 ) VIA23_1_2_98_98
      NEW M2 ( 3465 2469 ) VIA23
      NEW M2 ( 3897 2469 ) VIA23
      NEW M2 ( 3897 2541 ) VIA23
      NEW M1 ( 3465 2325 ) VIA12
      NEW M1 ( 3897 2469 ) VIA12
      NEW M1 ( 4401 2541 ) VIA12 ;
    - eco_new ( spare_core_01_nor2_0 Y ) ( spare_core_01_inv_0 A ) + USE SIGNAL ;
    - spare_core_01_low ( spare_core_01_tielo L ) ( spare_core_01_nor2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 4509 2397 ) ( 5481 * )
      NEW M1 ( 4509 2397 ) VIA12
      NEW M1 ( 5481 2397 ) VIA12 ;
END NETS
END DESIGN
