# bad input for checks/gds_readback.py: u_bank3 moved west by one M4 track
# (0.048 um) and mirrored, FN where the final DEF has S
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meander_btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300996 251100 ) ;
COMPONENTS 4 ;
    - u_bank0 btb_bank + FIXED ( 0 0 ) N ;
    - u_bank1 btb_bank + FIXED ( 156480 0 ) FN ;
    - u_bank2 btb_bank + FIXED ( 0 150660 ) FS ;
    - u_bank3 btb_bank + FIXED ( 156432 150660 ) FN ;
END COMPONENTS
END DESIGN
