VERSION 5.8 ;
DESIGN small_core ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 0 0 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 480 0 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1440 0 ) N ;
    - FILLER_1_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 0 3780 ) FS ;
END COMPONENTS
END DESIGN
