VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dnr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 414396 209250 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 7594 BY 1 STEP 54 0 ;
ROW ROW_758 asap7sc7p5t 2160 206820 N DO 7594 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_mem_col_a_even.u_ram fakeram7_256x256 + FIXED ( 10000 130000 ) FN ;
    - u_mem_col_a_odd.u_ram fakeram7_256x256 + FIXED ( 60000 130000 ) N ;
    - u_mem_col_b_even.u_ram fakeram7_256x256 + FIXED ( 110000 130000 ) FN ;
    - u_mem_col_b_odd.u_ram fakeram7_256x256 + FIXED ( 160000 130000 ) N ;
    - u_mem_nd_even.u_ram fakeram7_256x256 + FIXED ( 210000 130000 ) FN ;
    - u_mem_nd_odd.u_ram fakeram7_256x256 + FIXED ( 260000 130000 ) N ;
    - u_mem_mom_even.u_ram fakeram_256x128 + FIXED ( 310000 130000 ) FN ;
    - u_mem_mom_odd.u_ram fakeram_256x128 + FIXED ( 350000 130000 ) N ;
END COMPONENTS
END DESIGN
