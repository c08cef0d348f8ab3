VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
COMPONENTS 9 ;
    - capture_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - capture_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - logic_0 INVx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - logic_1 INVx1_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - sram_input_delay HB1xp67_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1080 ) N ;
END COMPONENTS
END DESIGN
