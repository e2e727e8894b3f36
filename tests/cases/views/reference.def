VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcie_rx_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 20000 0 ) N ;
- rec_ready + NET rec_ready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 10000 30000 ) N ;
- rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 12000 30000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M8 ( -20000 -800 ) ( 20000 800 ) + FIXED ( 20000 2800 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M8 ( -20000 -800 ) ( 20000 800 ) + FIXED ( 20000 4800 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER ;
- VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
- core_clk ( PIN core_clk ) ;
- rec_ready ( PIN rec_ready ) ;
- rec_valid ( PIN rec_valid ) ;
END NETS
END DESIGN
