VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3104640 2217600 ) ;
# u_branch2 stands 60.48 um from the west edge and u_branch1 52.08 um below the north edge
COMPONENTS 4 ;
    - u_branch0 pimc_branch + FIXED ( 10080 1192800 ) N ;
    - u_branch1 pimc_branch + FIXED ( 1653120 1150800 ) FN ;
    - u_branch2 pimc_branch + FIXED ( 60480 11340 ) FS ;
    - u_branch3 pimc_branch + FIXED ( 1653120 11340 ) S ;
END COMPONENTS
END DESIGN
