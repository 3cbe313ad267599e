# A hand-written technology LEF for the IR drop check's resistance reader:
# only the layers and resistances, with figures of no real process.
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.2 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  RESISTANCE 10 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.1 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  RESISTANCE 10 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.1 ;
END Metal3

LAYER Via3
  TYPE CUT ;
  RESISTANCE 10 ;
END Via3

LAYER Metal4
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.1 ;
END Metal4

LAYER Via4
  TYPE CUT ;
  RESISTANCE 10 ;
END Via4

LAYER Metal5
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.1 ;
END Metal5

LAYER TopVia1
  TYPE CUT ;
  RESISTANCE 3 ;
END TopVia1

LAYER TopMetal1
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.02 ;
END TopMetal1

LAYER TopVia2
  TYPE CUT ;
  RESISTANCE 2 ;
END TopVia2

LAYER TopMetal2
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.01 ;
END TopMetal2

VIA Via1_demo DEFAULT
  RESISTANCE 99.0 ;
END Via1_demo

END LIBRARY
