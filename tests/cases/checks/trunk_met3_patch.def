VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_met3_patch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
NONDEFAULTRULES 1 ;
  - clock_trunk
    + LAYER li1 WIDTH 170 SPACING 170
    + LAYER met1 WIDTH 140 SPACING 140
    + LAYER met2 WIDTH 140 SPACING 140
    + LAYER met3 WIDTH 300 SPACING 300
    + LAYER met4 WIDTH 600 SPACING 600
    + LAYER met5 WIDTH 3200 SPACING 3200 ;
END NONDEFAULTRULES
SPECIALNETS 2 ;
  - VPWR ( * VPWR ) + USE POWER
    + ROUTED met5 1600 + SHAPE STRIPE ( 0 13600 ) ( 200000 13600 ) ;
  - VGND ( * VGND ) + USE GROUND
    + ROUTED met5 1600 + SHAPE STRIPE ( 0 86400 ) ( 200000 86400 ) ;
END SPECIALNETS
NETS 1 ;
  - clock_trunk_root + USE CLOCK
    + ROUTED met4 ( 100460 20000 ) ( 100460 50000 ) M4M5_PR
    NEW met5 ( 20000 50000 ) ( 180000 50000 )
    NEW met3 ( 100460 20000 ) M3M4_PR
    NEW met3 ( 100460 20000 ) ( 101800 20000 )
    + NONDEFAULTRULE clock_trunk ;
END NETS
END DESIGN
