# Small abstract for the view comparison tests
VERSION 5.8 ;
MACRO block
    CLASS BLOCK ;
    ORIGIN 0 0 ;
    SIZE 100.0 BY 50.0 ;
    PIN clk
        DIRECTION INPUT ;
        USE CLOCK ;
        PORT
            LAYER met3 ;
                RECT 0 10.0 1.0 10.6 ;
        END
    END clk
    PIN data
        DIRECTION OUTPUT ;
        USE SIGNAL ;
        PORT
            LAYER met3 ;
                RECT 99.0 20.0 100.0 20.6 ;
        END
    END data
    OBS
        LAYER met1 ;
            RECT 2.0 2.0 98.0 48.0 ;
        LAYER met4 ;
            RECT 10.0 2.0 11.0 48.0 ;
    END
END block
END LIBRARY
