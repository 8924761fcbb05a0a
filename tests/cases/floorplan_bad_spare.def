# expect: chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150120 95580 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 513 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 93150 N DO 513 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 45360 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 45630 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2052 45900 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2052 46170 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2052 46440 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2052 46710 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2052 46980 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2052 47250 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2052 47520 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2052 47790 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2052 48060 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2052 48330 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2052 48600 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2052 48870 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2052 49140 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2052 49410 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2052 49680 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2052 49950 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2052 50220 N DO 2704 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 1992 STEP 48 LAYER M4 ;
TRACKS X 12 DO 3128 STEP 48 LAYER M5 ;
COMPONENTS 60 ;
    - u_history.u_bank0.u_lo.u_mem fakeram_256x64 + SOURCE NETLIST + FIXED ( 30780 51384 ) S ;
    - u_history.u_bank0.u_hi.u_mem fakeram_256x64 + SOURCE NETLIST + FIXED ( 61500 51384 ) FS ;
    - u_history.u_bank1.u_lo.u_mem fakeram_256x64 + SOURCE NETLIST + FIXED ( 80220 51384 ) S ;
    - u_history.u_bank1.u_hi.u_mem fakeram_256x64 + SOURCE NETLIST + FIXED ( 110940 51384 ) FS ;
    - u_reorder.u_buf0.u_mem fakeram7_256x32 + SOURCE NETLIST + FIXED ( 129660 51384 ) S ;
    - u_history.u_bank2.u_lo.u_mem fakeram_256x64 + SOURCE NETLIST + FIXED ( 30780 2160 ) FN ;
    - u_history.u_bank2.u_hi.u_mem fakeram_256x64 + SOURCE NETLIST + FIXED ( 61500 2160 ) N ;
    - u_history.u_bank3.u_lo.u_mem fakeram_256x64 + SOURCE NETLIST + FIXED ( 80220 2160 ) FN ;
    - u_history.u_bank3.u_hi.u_mem fakeram_256x64 + SOURCE NETLIST + FIXED ( 110940 2160 ) N ;
    - u_reorder.u_buf1.u_mem fakeram7_256x32 + SOURCE NETLIST + FIXED ( 129660 2160 ) FN ;
    - u_coef.u_gate0.u_icg ICGx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 4000 45360 ) N ;
    - scan_enable_branch_0 BUFx8_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6000 45360 ) N ;
    - scan_enable_leaf_0 BUFx4_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 8000 45360 ) N ;
    - u_rst_0.stage1 DFFASRHQNx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 12000 45630 ) N ;
    - u_rst_0.stage2 DFFASRHQNx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 14000 45630 ) N ;
    - u_rst_1.stage1 DFFASRHQNx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 12000 45900 ) N ;
    - u_rst_1.stage2 DFFASRHQNx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 14000 45900 ) N ;
    - chain0.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 20000 46440 ) N ;
    - chain0.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 21500 46440 ) N ;
    - chain0.flop2 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 23000 46440 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 24500 46980 ) N ;
    - chain1.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 34000 46440 ) N ;
    - chain1.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 35500 46440 ) N ;
    - chain1.flop2 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 37000 46440 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 38500 46980 ) N ;
    - chain2.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 48000 46440 ) N ;
    - chain2.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 49500 46440 ) N ;
    - chain2.flop2 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 51000 46440 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 52500 46980 ) N ;
    - chain3.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 62000 46440 ) N ;
    - chain3.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 63500 46440 ) N ;
    - chain3.flop2 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 65000 46440 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 66500 46980 ) N ;
    - chain4.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 76000 46440 ) N ;
    - chain4.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 77500 46440 ) N ;
    - chain4.flop2 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 79000 46440 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 80500 46980 ) N ;
    - chain5.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 90000 46440 ) N ;
    - chain5.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 91500 46440 ) N ;
    - chain5.flop2 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 93000 46440 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 94500 46980 ) N ;
    - chain6.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 104000 46440 ) N ;
    - chain6.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 105500 46440 ) N ;
    - chain6.flop2 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 107000 46440 ) N ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 108500 46980 ) N ;
    - chain7.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 118000 46440 ) N ;
    - chain7.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 119500 46440 ) N ;
    - chain7.flop2 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 121000 46440 ) N ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 122500 46980 ) N ;
    - chain8.flop0 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 20000 46710 ) N ;
    - chain8.flop1 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 21500 46710 ) N ;
    - scan_out_buffer_8 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 24500 46980 ) N ;
    - cross_inv INVx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 60000 47250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 2052 45360 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 27052 45360 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 52052 45360 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 77052 45360 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 64000 47250 ) N ;
    - spare_0_13 SDFHx1_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 64270 47250 ) N ;
    - spare_0_14 ICGx2_ASAP7_75t_L + SOURCE NETLIST + FIXED ( 65800 47250 ) N ;
END COMPONENTS
PINS 30 ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3500 42 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4500 42 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5500 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6500 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7500 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8000 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8500 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9000 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9500 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10500 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11500 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12000 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12500 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13000 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13500 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 26000 42 ) N ;
    - coef_valid + NET coef_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 30000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40000 ) N ;
    - tdec_valid + NET tdec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 50000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 150078 44000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -40000 ) ( 800 40000 ) + FIXED ( 30000 44000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -40000 ) ( 800 40000 ) + FIXED ( 55000 44000 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT + SOFT RECT ( 48500 51384 ) ( 50500 93384 ) ;
    - PLACEMENT + SOFT RECT ( 58500 51384 ) ( 60500 93384 ) ;
    - PLACEMENT + SOFT RECT ( 97940 51384 ) ( 99940 93384 ) ;
    - PLACEMENT + SOFT RECT ( 107940 51384 ) ( 109940 93384 ) ;
    - PLACEMENT + SOFT RECT ( 139020 51384 ) ( 141020 93384 ) ;
    - PLACEMENT + SOFT RECT ( 48500 2160 ) ( 50500 44160 ) ;
    - PLACEMENT + SOFT RECT ( 58500 2160 ) ( 60500 44160 ) ;
    - PLACEMENT + SOFT RECT ( 97940 2160 ) ( 99940 44160 ) ;
    - PLACEMENT + SOFT RECT ( 107940 2160 ) ( 109940 44160 ) ;
    - PLACEMENT + SOFT RECT ( 139020 2160 ) ( 141020 44160 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 2052 20000 ) ( 148068 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 2160 ) ( 30000 93420 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2052 30000 ) ( 148068 30000 )
      NEW M9 1600 + SHAPE STRIPE ( 55000 2160 ) ( 55000 93420 ) ;
END SPECIALNETS
NETS 80 ;
    - clk ( PIN clk ) ( u_coef.u_gate0.u_icg CLK ) ( u_rst_0.stage1 CLK ) ( u_rst_0.stage2 CLK ) ( chain0.flop0 CLK ) ( chain0.flop1 CLK ) ( chain0.flop2 CLK ) ( chain2.flop0 CLK ) ( chain2.flop1 CLK ) ( chain2.flop2 CLK ) ( chain3.flop0 CLK ) ( chain3.flop1 CLK ) ( chain3.flop2 CLK ) ( chain4.flop0 CLK ) ( chain4.flop1 CLK ) ( chain4.flop2 CLK ) ( chain5.flop0 CLK ) ( chain5.flop1 CLK ) ( chain5.flop2 CLK ) ( chain6.flop0 CLK ) ( chain6.flop1 CLK ) ( chain6.flop2 CLK ) ( chain7.flop0 CLK ) ( chain7.flop1 CLK ) ( chain7.flop2 CLK ) ( spare_0_13 CLK ) + USE SIGNAL ;
    - coef_gclk ( u_coef.u_gate0.u_icg GCLK ) ( chain1.flop0 CLK ) ( chain1.flop1 CLK ) ( chain1.flop2 CLK ) + USE SIGNAL ;
    - coef_valid ( PIN coef_valid ) ( u_coef.u_gate0.u_icg ENA ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_rst_1.stage1 CLK ) ( u_rst_1.stage2 CLK ) ( chain8.flop0 CLK ) ( chain8.flop1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable_branch_0 A ) + USE SIGNAL ;
    - scan_enable_branch_0_out ( scan_enable_branch_0 Y ) ( scan_enable_leaf_0 A ) + USE SIGNAL ;
    - scan_enable_leaf_0_out ( scan_enable_leaf_0 Y ) ( u_coef.u_gate0.u_icg SE ) ( chain0.flop0 SE ) ( chain0.flop1 SE ) ( chain0.flop2 SE ) ( chain1.flop0 SE ) ( chain1.flop1 SE ) ( chain1.flop2 SE ) ( chain2.flop0 SE ) ( chain2.flop1 SE ) ( chain2.flop2 SE ) ( chain3.flop0 SE ) ( chain3.flop1 SE ) ( chain3.flop2 SE ) ( chain4.flop0 SE ) ( chain4.flop1 SE ) ( chain4.flop2 SE ) ( chain5.flop0 SE ) ( chain5.flop1 SE ) ( chain5.flop2 SE ) ( chain6.flop0 SE ) ( chain6.flop1 SE ) ( chain6.flop2 SE ) ( chain7.flop0 SE ) ( chain7.flop1 SE ) ( chain7.flop2 SE ) ( chain8.flop0 SE ) ( chain8.flop1 SE ) + USE SIGNAL ;
    - rst_n ( u_rst_0.stage1 RESETN ) ( u_rst_0.stage2 RESETN ) ( PIN rst_n ) + USE SIGNAL ;
    - presetn ( u_rst_1.stage1 RESETN ) ( u_rst_1.stage2 RESETN ) ( PIN presetn ) + USE SIGNAL ;
    - chain0.flop0_d ( chain0.flop0 D ) + USE SIGNAL ;
    - chain0.flop0_q ( chain0.flop0 QN ) ( chain0.flop1 SI ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0.flop0 SI ) + USE SIGNAL ;
    - chain0.flop1_q ( chain0.flop1 QN ) ( chain0.flop2 SI ) + USE SIGNAL ;
    - chain0.flop2_d ( chain0.flop2 D ) + USE SIGNAL ;
    - chain0.flop2_q ( chain0.flop2 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain1.flop0_d ( chain1.flop0 D ) + USE SIGNAL ;
    - chain1.flop0_q ( chain1.flop0 QN ) ( chain1.flop1 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1.flop0 SI ) + USE SIGNAL ;
    - chain1.flop1_d ( chain1.flop1 D ) + USE SIGNAL ;
    - chain1.flop1_q ( chain1.flop1 QN ) ( chain1.flop2 SI ) + USE SIGNAL ;
    - chain1.flop2_d ( chain1.flop2 D ) + USE SIGNAL ;
    - chain1.flop2_q ( chain1.flop2 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain2.flop0_q ( chain2.flop0 QN ) ( chain2.flop1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2.flop0 SI ) + USE SIGNAL ;
    - chain2.flop1_d ( chain2.flop1 D ) + USE SIGNAL ;
    - chain2.flop1_q ( chain2.flop1 QN ) ( chain2.flop2 SI ) + USE SIGNAL ;
    - chain2.flop2_d ( chain2.flop2 D ) + USE SIGNAL ;
    - chain2.flop2_q ( chain2.flop2 QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain3.flop0_d ( chain3.flop0 D ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3.flop0 SI ) + USE SIGNAL ;
    - chain3.flop1_d ( chain3.flop1 D ) + USE SIGNAL ;
    - chain3.flop1_q ( chain3.flop1 QN ) ( chain3.flop2 SI ) + USE SIGNAL ;
    - chain3.flop2_d ( chain3.flop2 D ) + USE SIGNAL ;
    - chain3.flop2_q ( chain3.flop2 QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - chain4.flop0_d ( chain4.flop0 D ) + USE SIGNAL ;
    - chain4.flop0_q ( chain4.flop0 QN ) ( chain4.flop1 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4.flop0 SI ) + USE SIGNAL ;
    - chain4.flop1_d ( chain4.flop1 D ) + USE SIGNAL ;
    - chain4.flop1_q ( chain4.flop1 QN ) ( chain4.flop2 SI ) + USE SIGNAL ;
    - chain4.flop2_d ( chain4.flop2 D ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - chain5.flop0_d ( chain5.flop0 D ) + USE SIGNAL ;
    - chain5.flop0_q ( chain5.flop0 QN ) ( chain5.flop1 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5.flop0 SI ) + USE SIGNAL ;
    - chain5.flop1_d ( chain5.flop1 D ) + USE SIGNAL ;
    - chain5.flop1_q ( chain5.flop1 QN ) ( chain5.flop2 SI ) + USE SIGNAL ;
    - chain5.flop2_d ( chain5.flop2 D ) + USE SIGNAL ;
    - chain5.flop2_q ( chain5.flop2 QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - chain6.flop0_d ( chain6.flop0 D ) + USE SIGNAL ;
    - chain6.flop0_q ( chain6.flop0 QN ) ( chain6.flop1 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6.flop0 SI ) + USE SIGNAL ;
    - chain6.flop1_d ( chain6.flop1 D ) + USE SIGNAL ;
    - chain6.flop1_q ( chain6.flop1 QN ) ( chain6.flop2 SI ) + USE SIGNAL ;
    - chain6.flop2_d ( chain6.flop2 D ) + USE SIGNAL ;
    - chain6.flop2_q ( chain6.flop2 QN ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - chain7.flop0_d ( chain7.flop0 D ) + USE SIGNAL ;
    - chain7.flop0_q ( chain7.flop0 QN ) ( chain7.flop1 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7.flop0 SI ) + USE SIGNAL ;
    - chain7.flop1_d ( chain7.flop1 D ) + USE SIGNAL ;
    - chain7.flop1_q ( chain7.flop1 QN ) ( chain7.flop2 SI ) + USE SIGNAL ;
    - chain7.flop2_d ( chain7.flop2 D ) + USE SIGNAL ;
    - chain7.flop2_q ( chain7.flop2 QN ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - chain8.flop0_q ( chain8.flop0 QN ) ( chain8.flop1 SI ) ( cross_inv A ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8.flop0 SI ) + USE SIGNAL ;
    - chain8.flop1_d ( chain8.flop1 D ) + USE SIGNAL ;
    - chain8.flop1_q ( chain8.flop1 QN ) ( scan_out_buffer_8 A ) + USE SIGNAL ;
    - scan_out[8] ( scan_out_buffer_8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - chain0.flop1_d ( cross_inv Y ) ( chain0.flop1 D ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( chain2.flop0 D ) + USE SIGNAL ;
    - tdec_valid ( PIN tdec_valid ) ( chain3.flop0 QN ) ( chain3.flop1 SI ) + USE SIGNAL ;
    - dec_valid ( PIN dec_valid ) ( chain4.flop2 QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - paddr[0] ( PIN paddr[0] ) ( chain8.flop0 D ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_13 D ) ( spare_0_13 SE ) ( spare_0_13 SI ) ( spare_0_14 ENA ) ( spare_0_14 SE ) ( spare_0_14 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
