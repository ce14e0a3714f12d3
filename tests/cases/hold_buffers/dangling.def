VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dangling ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 5076 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - link ( first QN ) ( hold1 A ) + USE SIGNAL ;
    - open ( hold1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
