VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spacing_cases ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
NONDEFAULTRULES 1 ;
- TEST_NDR
  + LAYER Metal1 WIDTH 160 SPACING 360
  + LAYER Metal2 WIDTH 200 SPACING 420
  + LAYER Metal3 WIDTH 200 SPACING 420
  + LAYER Metal4 WIDTH 200 SPACING 420
  + LAYER Metal5 WIDTH 200 SPACING 420
  + LAYER TopMetal1 WIDTH 1640 SPACING 1640
  + LAYER TopMetal2 WIDTH 2000 SPACING 2000 ;
END NONDEFAULTRULES
COMPONENTS 1 ;
- buf1 sg13g2_buf_8 + PLACED ( 20000 10000 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( buf1 VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 21000 ) ( 40000 21000 ) ;
END SPECIALNETS
NETS 10 ;
- clk_a + USE CLOCK + NONDEFAULTRULE TEST_NDR
  + ROUTED Metal2 ( 5000 2000 ) ( * 12000 ) ;
- sig_b + USE SIGNAL
  + ROUTED Metal2 ( 5400 2000 ) ( * 12000 ) ;
- clk_c + USE CLOCK + NONDEFAULTRULE TEST_NDR
  + ROUTED Metal2 ( 8030 2000 ) ( * 12000 ) ;
- sig_d + USE SIGNAL
  + ROUTED Metal2 ( 8600 2000 ) RECT ( -250 0 250 10000 ) ;
- clk_e + USE CLOCK + NONDEFAULTRULE TEST_NDR
  + ROUTED Metal2 ( 12000 6000 ) ( * 2000 ) ( 12500 * ) ( * 6000 ) ;
- clk_f + USE CLOCK + NONDEFAULTRULE TEST_NDR
  + ROUTED Metal2 ( 14000 3000 ) ( 16000 * ) ;
- sig_g + USE SIGNAL
  + ROUTED Metal2 ( 16350 3400 ) ( 18000 * ) ;
- clk_h ( buf1 A ) + USE CLOCK + NONDEFAULTRULE TEST_NDR
  + ROUTED Metal1 ( 21450 12100 ) RECT ( -50 -100 95 100 ) ;
- clk_j + USE CLOCK + NONDEFAULTRULE TEST_NDR
  + ROUTED Metal1 ( 30000 20000 ) RECT ( -400 -100 400 610 ) ;
- sig_k + USE SIGNAL ;
END NETS
END DESIGN
