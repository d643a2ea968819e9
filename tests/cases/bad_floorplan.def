VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
COMPONENTS 8 ;
    - u_dl1.u_macro fakeram7_128x64 + FIXED ( 80000 80000 ) S ;
    - u_dl2.u_macro fakeram7_128x64 + FIXED ( 80000 2160 ) N ;
    - u_krn0.u_macro fakeram7_256x32 + FIXED ( 40000 2160 ) FN ;
    - u_krn1.u_macro fakeram7_256x32 + FIXED ( 50000 2160 ) N ;
    - u_lag.u_macro fakeram7_64x28 + FIXED ( 10000 10000 ) N ;
    - u_clus1.entry_mag[0]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 49000 20000 ) N ;
    - u_clus1._0001_ NAND2x1_ASAP7_75t_R + PLACED ( 39000 20000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 104320 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 104320 52000 ) W ;
    - dsp_clk + NET dsp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 104320 ) S ;
END PINS
END DESIGN
