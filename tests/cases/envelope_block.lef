# Input of the envelope check's bad case (scripts/envelope_lef.py): a 10 x 10 um block whose
# routing layers are obstructed inside its outline, written by hand for the test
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
     RECT  1.08 0 8.92 10 ;
  END
END test_block
END LIBRARY
