# ==============================================================================
# cell_classes_stray.def : class check layout with a buffer of no class
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_ungated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - u_clk_mux AO22x2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_select INVx1_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
    - \data[0]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - \data[1]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 2430 ) FS ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4860 2430 ) FS ;
    - scan_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - input1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2430 2700 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2700 2700 ) N ;
    - split1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2970 2700 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2970 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2268 2970 ) FS ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 2322 2970 ) FS ;
END COMPONENTS
END DESIGN
