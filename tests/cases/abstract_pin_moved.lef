VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 16.2 BY 16.2 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.038 0 4.062 0.084 ;
    END
  END clk
  PIN m_axis_rxout_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3 0.084 3.024 ;
    END
  END m_axis_rxout_tdata[0]
  PIN s_axis_txref_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.016 10.68 8.1 10.704 ;
    END
  END s_axis_txref_tdata[0]
  PIN s_axis_txref_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.104 8.016 10.128 8.1 ;
    END
  END s_axis_txref_tdata[32]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.116 1.992 16.2 2.016 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.28 1.071 3.88 15.129 ;
        RECT  10.28 1.071 11.88 7.029 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.48 1.071 7.08 15.129 ;
        RECT  13.48 1.071 15.08 7.029 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
    LAYER M2 ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
    LAYER M3 ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
    LAYER M4 ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
    LAYER M5 ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
    LAYER M6 ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
    LAYER M7 ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
    LAYER M8 ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
    LAYER OVERLAP ;
      POLYGON 0.000 0.000 0.000 16.200 8.100 16.200 8.100 8.100 16.200 8.100 16.200 0.000 ;
  END
END abstract_case
END LIBRARY
