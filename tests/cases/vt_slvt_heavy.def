# Threshold voltage case with an SLVT flop and clock buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u_clock_buffer BUFx4_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_logic0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 2160 ) FS ;
    - u_logic1 NOR2xp33_ASAP7_75t_SL + PLACED ( 2000 2160 ) FS ;
    - u_logic2 INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
    - u_logic3 INVx1_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_fill FILLERxp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 8 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) + USE CLOCK ;
    - clk_root ( u_clock_buffer Y ) ( u_gate CLK ) ( u_flop1 CLK ) + USE CLOCK ;
    - clk_gated ( u_gate GCLK ) ( u_flop0 CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) ;
    - d ( PIN d ) ( u_logic0 A ) ( u_logic0 B ) ;
    - n0 ( u_logic0 Y ) ( u_logic1 A ) ( u_logic1 B ) ;
    - n1 ( u_logic1 Y ) ( u_logic2 A ) ( u_flop0 D ) ( u_flop1 D ) ;
    - n2 ( u_logic2 Y ) ( u_logic3 A ) ;
END NETS
END DESIGN
