VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_share_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 12 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2000 0 ) ( 2000 20000 )
      NEW M6 544 + SHAPE STRIPE ( 0 2000 ) ( 20000 2000 )
      NEW M6 544 + SHAPE STRIPE ( 0 6000 ) ( 20000 6000 )
      NEW M6 544 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 )
      NEW M6 544 + SHAPE STRIPE ( 0 14000 ) ( 20000 14000 )
      NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 12000 0 ) ( 12000 20000 )
      NEW M6 544 + SHAPE STRIPE ( 0 4000 ) ( 20000 4000 )
      NEW M6 544 + SHAPE STRIPE ( 0 8000 ) ( 20000 8000 )
      NEW M6 544 + SHAPE STRIPE ( 0 12000 ) ( 20000 12000 )
      NEW M6 544 + SHAPE STRIPE ( 0 16000 ) ( 20000 16000 )
      NEW M7 544 + RECT M7 ( 14728 0 ) ( 15272 20000 ) ;
END SPECIALNETS
END DESIGN
