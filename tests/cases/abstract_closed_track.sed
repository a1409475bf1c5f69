/^    LAYER M7 ;$/a\     RECT  0.200 0.000 0.350 182.720 ;
0,/^      LAYER M9 ;$/s//      LAYER M8 ;/
