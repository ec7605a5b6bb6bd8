VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_droop_sensor 0 0 ;
  # Outline 14 x 10 um, from the sensor sheet as the specification's
  # Floorplan section gives it. The sheet's 4 um cell-free halo, with M1 to M6
  # blocked over it, has no LEF statement and is placed around the instance
  # by the top's floorplan.
  SIZE 14.000 BY 10.000 ;
  SYMMETRY X Y ;
  # Signal pins sit on M7 at the north and south edges, because M1 to M6 are
  # blocked over the sensor.
  PIN temperature[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.000 9.600 8.032 10.000 ;
    END
  END temperature[0]
  PIN temperature[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.256 9.600 8.288 10.000 ;
    END
  END temperature[1]
  PIN temperature[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.512 9.600 8.544 10.000 ;
    END
  END temperature[2]
  PIN temperature[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.768 9.600 8.800 10.000 ;
    END
  END temperature[3]
  PIN temperature[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.024 9.600 9.056 10.000 ;
    END
  END temperature[4]
  PIN temperature[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.280 9.600 9.312 10.000 ;
    END
  END temperature[5]
  PIN temperature[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.536 9.600 9.568 10.000 ;
    END
  END temperature[6]
  PIN temperature[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.792 9.600 9.824 10.000 ;
    END
  END temperature[7]
  PIN temperature[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.048 9.600 10.080 10.000 ;
    END
  END temperature[8]
  PIN temperature[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.304 9.600 10.336 10.000 ;
    END
  END temperature[9]
  PIN temperature[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.560 9.600 10.592 10.000 ;
    END
  END temperature[10]
  PIN temperature[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.816 9.600 10.848 10.000 ;
    END
  END temperature[11]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 11.072 9.600 11.104 10.000 ;
    END
  END valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.000 0.000 8.032 0.400 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.256 0.000 8.288 0.400 ;
    END
  END enable
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.512 0.000 8.544 0.400 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.768 0.000 8.800 0.400 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.024 0.000 9.056 0.400 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.280 0.000 9.312 0.400 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.536 0.000 9.568 0.400 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.792 0.000 9.824 0.400 ;
    END
  END droop[5]
  PIN droop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.048 0.000 10.080 0.400 ;
    END
  END droop[6]
  PIN droop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.304 0.000 10.336 0.400 ;
    END
  END droop[7]
  PIN droop[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.560 0.000 10.592 0.400 ;
    END
  END droop[8]
  PIN droop[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.816 0.000 10.848 0.400 ;
    END
  END droop[9]
  # The sensor's own 0.7 V supply on M7, 0.6 mA from its dedicated bump
  # (specification, Power). Ground is shared with the core.
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 12.416 0.500 12.960 9.500 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1.024 0.500 1.568 9.500 ;
    END
  END VSS
  # M1 to M6 blocked over the whole outline (specification, Floorplan).
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 14.000 10.000 ;
  END
END thermal_droop_sensor

END LIBRARY
