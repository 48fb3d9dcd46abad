VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79920 40500 ) ;
COMPONENTS 48 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_0_Right_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 78786 1080 ) FN ;
    - TAP_TAPCELL_ROW_120_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 75600 33480 ) N ;
    - u_reg_a SDFHx1_ASAP7_75t_R + PLACED ( 19980 10800 ) N ;
    - u_reg_b DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 14310 ) FS ;
    - _101_ NAND2x1_ASAP7_75t_SL + PLACED ( 27000 8370 ) FS ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 36180 10260 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 3240 17280 ) N ;
    - spare_c001_sdff0 SDFHx1_ASAP7_75t_R + FIXED ( 9720 5400 ) N ;
    - spare_c001_sdff1 SDFHx1_ASAP7_75t_R + FIXED ( 11070 5400 ) N ;
    - spare_c001_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 12420 5400 ) N ;
    - spare_c001_dff1 DFFHQNx1_ASAP7_75t_R + FIXED ( 13500 5400 ) N ;
    - spare_c001_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 9720 5670 ) FS ;
    - spare_c001_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 9882 5670 ) FS ;
    - spare_c001_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 10206 5670 ) FS ;
    - spare_c001_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 10530 5670 ) FS ;
    - spare_c001_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 10854 5670 ) FS ;
    - spare_c001_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 11178 5670 ) FS ;
    - spare_c001_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 11502 5670 ) FS ;
    - spare_c001_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 11826 5670 ) FS ;
    - spare_c001_inv0 INVx1_ASAP7_75t_R + FIXED ( 11988 5670 ) FS ;
    - spare_c001_inv1 INVx1_ASAP7_75t_R + FIXED ( 12150 5670 ) FS ;
    - spare_c001_inv2 INVx1_ASAP7_75t_R + FIXED ( 12312 5670 ) FS ;
    - spare_c001_ao0 AO21x1_ASAP7_75t_R + FIXED ( 12474 5670 ) FS ;
    - spare_c001_oa0 OA21x2_ASAP7_75t_R + FIXED ( 12798 5670 ) FS ;
    - spare_c001_xor0 XOR2x1_ASAP7_75t_R + FIXED ( 13176 5670 ) FS ;
    - spare_c001_buf0 BUFx2_ASAP7_75t_R + FIXED ( 13824 5670 ) FS ;
    - spare_c001_tielo1 TIELOx1_ASAP7_75t_R + FIXED ( 14094 5670 ) FS ;
    - spare_c002_sdff0 SDFHx1_ASAP7_75t_R + FIXED ( 49680 5400 ) N ;
    - spare_c002_sdff1 SDFHx1_ASAP7_75t_R + FIXED ( 51030 5400 ) N ;
    - spare_c002_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 52380 5400 ) N ;
    - spare_c002_dff1 DFFHQNx1_ASAP7_75t_R + FIXED ( 53460 5400 ) N ;
    - spare_c002_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 49680 5670 ) FS ;
    - spare_c002_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 49842 5670 ) FS ;
    - spare_c002_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 50166 5670 ) FS ;
    - spare_c002_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 50490 5670 ) FS ;
    - spare_c002_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 50814 5670 ) FS ;
    - spare_c002_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 51138 5670 ) FS ;
    - spare_c002_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 51462 5670 ) FS ;
    - spare_c002_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 51786 5670 ) FS ;
    - spare_c002_inv0 INVx1_ASAP7_75t_R + FIXED ( 51948 5670 ) FS ;
    - spare_c002_inv1 INVx1_ASAP7_75t_R + FIXED ( 52110 5670 ) FS ;
    - spare_c002_inv2 INVx1_ASAP7_75t_R + FIXED ( 52272 5670 ) FS ;
    - spare_c002_ao0 AO21x1_ASAP7_75t_R + FIXED ( 52434 5670 ) FS ;
    - spare_c002_oa0 OA21x2_ASAP7_75t_R + FIXED ( 52758 5670 ) FS ;
    - spare_c002_xor0 XOR2x1_ASAP7_75t_R + FIXED ( 53136 5670 ) FS ;
    - spare_c002_buf0 BUFx2_ASAP7_75t_R + FIXED ( 53784 5670 ) FS ;
    - spare_c002_tielo1 TIELOx1_ASAP7_75t_R + FIXED ( 54054 5670 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 40000 48 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 3240 48 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 4320 48 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 60000 48 ) N ;
END PINS
NETS 15 ;
    - d_in ( PIN d_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_reg_a D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reg_a SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_reg_a CLK ) ( u_reg_b CLK ) + USE CLOCK ;
    - _000_ ( u_reg_a QN ) ( _101_ A ) + USE SIGNAL ;
    - _001_ ( _101_ Y ) ( _102_ A ) + USE SIGNAL ;
    - _002_ ( _102_ Y ) ( u_reg_b D ) + USE SIGNAL ;
    - q_out ( u_reg_b QN ) ( _101_ B ) ( PIN q_out ) + USE SIGNAL ;
    - spare_c001_tie_hi0 ( spare_c001_tiehi0 H ) ( spare_c001_nand0 A ) ( spare_c001_nand0 B ) ( spare_c001_nand1 A ) ( spare_c001_nand1 B ) ( spare_c001_nand2 A )
     ( spare_c001_nand2 B ) + USE TIEOFF ;
    - spare_c001_tie_lo0 ( spare_c001_tielo0 L ) ( spare_c001_sdff0 CLK ) ( spare_c001_sdff0 D ) ( spare_c001_sdff0 SE ) ( spare_c001_sdff0 SI ) ( spare_c001_sdff1 CLK )
     ( spare_c001_sdff1 D ) ( spare_c001_sdff1 SE ) ( spare_c001_sdff1 SI ) ( spare_c001_dff0 CLK ) ( spare_c001_dff0 D ) ( spare_c001_dff1 CLK )
     ( spare_c001_dff1 D ) ( spare_c001_nor0 A ) ( spare_c001_nor0 B ) ( spare_c001_nor1 A ) ( spare_c001_nor1 B ) ( spare_c001_nor2 A )
     ( spare_c001_nor2 B ) + USE TIEOFF ;
    - spare_c001_tie_lo1 ( spare_c001_tielo1 L ) ( spare_c001_inv0 A ) ( spare_c001_inv1 A ) ( spare_c001_inv2 A ) ( spare_c001_ao0 A1 ) ( spare_c001_ao0 A2 )
     ( spare_c001_ao0 B ) ( spare_c001_oa0 A1 ) ( spare_c001_oa0 A2 ) ( spare_c001_oa0 B ) ( spare_c001_xor0 A ) ( spare_c001_xor0 B )
     ( spare_c001_buf0 A ) + USE TIEOFF ;
    - spare_c002_tie_hi0 ( spare_c002_tiehi0 H ) ( spare_c002_nand0 A ) ( spare_c002_nand0 B ) ( spare_c002_nand1 A ) ( spare_c002_nand1 B ) ( spare_c002_nand2 A )
     ( spare_c002_nand2 B ) + USE TIEOFF ;
    - spare_c002_tie_lo0 ( spare_c002_tielo0 L ) ( spare_c002_sdff0 CLK ) ( spare_c002_sdff0 D ) ( spare_c002_sdff0 SE ) ( spare_c002_sdff0 SI ) ( spare_c002_sdff1 CLK )
     ( spare_c002_sdff1 D ) ( spare_c002_sdff1 SE ) ( spare_c002_sdff1 SI ) ( spare_c002_dff0 CLK ) ( spare_c002_dff0 D ) ( spare_c002_dff1 CLK )
     ( spare_c002_dff1 D ) ( spare_c002_nor0 A ) ( spare_c002_nor0 B ) ( spare_c002_nor1 A ) ( spare_c002_nor1 B ) ( spare_c002_nor2 A )
     ( spare_c002_nor2 B ) + USE TIEOFF ;
    - spare_c002_tie_lo1 ( spare_c002_tielo1 L ) ( spare_c002_inv0 A ) ( spare_c002_inv1 A ) ( spare_c002_inv2 A ) ( spare_c002_ao0 A1 ) ( spare_c002_ao0 A2 )
     ( spare_c002_ao0 B ) ( spare_c002_oa0 A1 ) ( spare_c002_oa0 A2 ) ( spare_c002_oa0 B ) ( spare_c002_xor0 A ) ( spare_c002_xor0 B )
     ( spare_c002_buf0 A ) + USE TIEOFF ;
    - spare_c001_buf0_y ( spare_c001_buf0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
