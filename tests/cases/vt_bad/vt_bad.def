# Eleven logic cells, three of them SLVT (27.3%), beside fill, tap and decap cells and an SRAM that the count leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rke_column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 17 ;
- late_inverter INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- late_nand NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- late_register DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- inverter_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- inverter_1 INVx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
- nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
- and_0 AND2x2_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
- register_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;
- register_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1350 ) FS ;
- slow_inverter INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- filler_0 FILLER_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- filler_1 FILLERxp5_ASAP7_75t_L + PLACED ( 5616 1080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 5724 1080 ) N ;
- decap_0 DECAPx2_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
- decap_1 DECAPx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
- length_fifo fakeram7_256x32 + FIXED ( 40000 40000 ) N ;
END COMPONENTS
END DESIGN
