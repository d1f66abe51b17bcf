# A lane whose west map bank is not mirrored, whose iq_valid pin stands on the north edge
# and whose third chain stops short of its scan output. Its few cells leave it far under the utilization.
# Its scan enable reaches flop_d through a buffer and the other flops straight from the port.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulfh_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 92016 122310 ) ;
COMPONENTS 10 ;
    - u_map.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 1080 22140 ) N ;
    - u_map.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 26800 22140 ) N ;
    - u_pack.u_descriptors.u_macro fakeram7_64x28 + FIXED ( 38718 111990 ) N ;
    - u_pack.u_staging_high.u_macro fakeram_256x128 + FIXED ( 48496 22140 ) FN ;
    - u_pack.u_staging_low.u_macro fakeram_256x128 + FIXED ( 74216 22140 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 5000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 40000 5000 ) N ;
    - flop_d SDFHx1_ASAP7_75t_R + PLACED ( 50000 5000 ) N ;
    - se_buffer BUFx4f_ASAP7_75t_R + PLACED ( 45000 5000 ) N ;
END COMPONENTS
PINS 14 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 46008 122240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 47000 122240 ) N ;
    - iq_valid + NET iq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 30000 122240 ) N ;
    - iq_data[0] + NET iq_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 30000 70 ) N ;
    - dl_in[0] + NET dl_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -70 -16 ) ( 70 16 ) + PLACED ( 70 36240 ) N ;
    - dl_out[0] + NET dl_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -70 -16 ) ( 70 16 ) + PLACED ( 91946 36240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 50000 122240 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 51000 122240 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 52000 122240 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 53000 122240 ) N ;
    - scan_out[0] + NET chain_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 54000 122240 ) N ;
    - scan_out[1] + NET chain_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 55000 122240 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 56000 122240 ) N ;
    - scan_out[3] + NET chain_d + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 57000 122240 ) N ;
END PINS
NETS 11 ;
    - clk_core ( PIN clk_core ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( flop_d CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ( se_buffer A ) + USE SIGNAL ;
    - scan_en_d ( se_buffer Y ) ( flop_d SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_b SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_c SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_d SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain_c ( flop_c QN ) + USE SIGNAL ;
    - chain_d ( flop_d QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 36240 ) ( 90936 36240 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 38940 ) ( 90936 38940 ) ;
END SPECIALNETS
END DESIGN
