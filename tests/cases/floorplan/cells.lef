# ============================================================================
# cells.lef
# Technology and masters for the floorplan cases
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.001 ;
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M1
LAYER V1
  TYPE CUT ;
  SPACING 0.032 ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M2
LAYER V2
  TYPE CUT ;
  SPACING 0.032 ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M3
LAYER V3
  TYPE CUT ;
  SPACING 0.032 ;
END V3
LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M4
LAYER V4
  TYPE CUT ;
  SPACING 0.032 ;
END V4
LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M5
LAYER V5
  TYPE CUT ;
  SPACING 0.032 ;
END V5
LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6
LAYER V6
  TYPE CUT ;
  SPACING 0.032 ;
END V6
LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7
LAYER V7
  TYPE CUT ;
  SPACING 0.032 ;
END V7
LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M8
LAYER V8
  TYPE CUT ;
  SPACING 0.032 ;
END V8
LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M9
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core
MACRO ece_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150.000 BY 190.000 ;
  SYMMETRY X Y ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 5.000 0.000 5.024 0.300 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 7.000 0.000 7.024 0.300 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 9.000 0.000 9.024 0.300 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 11.000 0.000 11.024 0.300 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 13.000 0.000 13.024 0.300 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 15.000 0.000 15.024 0.300 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 17.000 0.000 17.024 0.300 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 19.000 0.000 19.024 0.300 ;
    END
  END scan_out[3]
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 21.000 0.000 21.024 0.300 ;
    END
  END clk
  PIN delta[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 23.000 0.000 23.024 0.300 ;
    END
  END delta[0]
  PIN rd_data[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 25.000 0.000 25.024 0.300 ;
    END
  END rd_data[0]
END ece_slice
MACRO ece_xor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70.000 BY 170.000 ;
  SYMMETRY X Y ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 5.000 0.000 5.024 0.300 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 7.000 0.000 7.024 0.300 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 9.000 0.000 9.024 0.300 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 11.000 0.000 11.024 0.300 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 13.000 0.000 13.024 0.300 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 15.000 0.000 15.024 0.300 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 17.000 0.000 17.024 0.300 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 19.000 0.000 19.024 0.300 ;
    END
  END scan_out[3]
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 21.000 0.000 21.024 0.300 ;
    END
  END clk
  PIN delta0[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 23.000 0.000 23.024 0.300 ;
    END
  END delta0[0]
END ece_xor
MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16.720 BY 84.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.024 ;
    END
  END clk
  PIN addr_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.024 2.024 ;
    END
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.000 0.024 3.024 ;
    END
  END rd_out[0]
END fakeram_256x128
MACRO LOGIC
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.000 BY 60.000 ;
  SYMMETRY X Y ;
END LOGIC
MACRO SDFHx1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.080 BY 0.270 ;
  SYMMETRY X Y ;
  SITE core ;
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.100 0.050 0.124 0.200 ;
    END
  END D
  PIN SI
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.300 0.050 0.324 0.200 ;
    END
  END SI
  PIN SE
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.500 0.050 0.524 0.200 ;
    END
  END SE
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.700 0.050 0.724 0.200 ;
    END
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.900 0.050 0.924 0.200 ;
    END
  END QN
END SDFHx1
MACRO DLLx1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.810 BY 0.270 ;
  SYMMETRY X Y ;
  SITE core ;
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.100 0.050 0.124 0.200 ;
    END
  END D
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.300 0.050 0.324 0.200 ;
    END
  END CLK
  PIN Q
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.500 0.050 0.524 0.200 ;
    END
  END Q
END DLLx1
MACRO AND2x2
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.324 BY 0.270 ;
  SYMMETRY X Y ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.050 0.050 0.074 0.200 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.150 0.050 0.174 0.200 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.250 0.050 0.274 0.200 ;
    END
  END Y
END AND2x2
END LIBRARY
