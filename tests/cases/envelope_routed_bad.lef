# Bad case of the envelope check (scripts/envelope_lef.py): the same block routed past its
# outline on M2 and obstructing M3, which the envelope leaves free; written by hand for the test
VERSION 5.8 ;
MACRO test_block
  FOREIGN test_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.2 9.856 1.224 10 ;
    END
  END a
  OBS
    LAYER M1 ;
     RECT  1.08 0 8.92 10 ;
    LAYER M2 ;
     RECT  -0.2 0 8.92 10 ;
    LAYER M3 ;
     RECT  2 2 3 3 ;
  END
END test_block
END LIBRARY
