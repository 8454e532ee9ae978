VERSION 5.8 ;
# a bad input of eco/spliced_shorts.py, written by hand: the routed net patched and the held net held run on one
# M2 track over the same stretch, so the check must print FAIL spliced shorts
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spliced_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - patched ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 1000 2016 ) ( 5000 * ) ;
    - held ( PIN b ) + USE SIGNAL
      + ROUTED M3 ( 3000 1000 ) ( * 3000 )
      NEW M2 ( 2500 2016 ) ( 4000 * ) ;
END NETS
END DESIGN
