VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN latina_lsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230850 153900 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 N DO 4155 BY 1 STEP 54 0 ;
ROW ROW_553 asap7sc7p5t 3240 151470 FS DO 4155 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - way0 fakeram_256x128 + FIRM ( 52488 16704 ) FN ;
    - way1 fakeram_256x128 + FIRM ( 78408 16704 ) N ;
    - way2 fakeram_256x128 + FIRM ( 96552 16704 ) FN ;
    - way3 fakeram_256x128 + FIRM ( 122472 16704 ) N ;
    - way4 fakeram_256x128 + FIRM ( 140616 16704 ) FN ;
    - way5 fakeram_256x128 + FIRM ( 166536 16704 ) N ;
    - way6 fakeram_256x128 + FIRM ( 184680 16704 ) FN ;
    - way7 fakeram_256x128 + FIRM ( 210600 16704 ) N ;
    - main_tag fakeram7_64x256 + FIRM ( 52488 104928 ) N ;
    - dup_tag fakeram7_64x256 + FIRM ( 87048 104928 ) E ;
END COMPONENTS
PINS 2 ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 230838 40000 ) N ;
    - ldr_valid + NET ldr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 230838 8000 ) N ;
END PINS
END DESIGN
