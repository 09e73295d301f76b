# Grid current limits cut to a tenth, which the grid check must fail

LAYER Metal1
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.04 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.2 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.04 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.2 ;
END Metal3

LAYER Via3
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.04 ;
END Via3

LAYER Metal4
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.2 ;
END Metal4

LAYER Via4
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.04 ;
END Via4

LAYER Metal5
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.2 ;
END Metal5

LAYER TopVia1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.14 ;
END TopVia1

LAYER TopMetal1
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 1.5 ;
END TopMetal1

LAYER TopVia2
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 1.0 ;
END TopVia2

LAYER TopMetal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 1.6 ;
END TopMetal2

END LIBRARY
