# Bad case for scripts/check_floorplan.py, cut down from a floorplan of updraft_bgs to its
# outline, SRAMs and pins. Two faults are planted: sym_bank2.u_macro is turned R90 (DEF W)
# and gap_ack sits on the south edge instead of the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN updraft_bgs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2890000 ) ( 1734000 2890000 ) ( 1734000 1878000 ) ( 2890000 1878000 ) ( 2890000 0 ) ;
COMPONENTS 10 ;
    - ens_table.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50140 1411100 ) N + HALO 5000 5000 5000 5000 ;
    - fib_ring.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 50140 899840 ) N + HALO 5000 5000 5000 5000 ;
    - prev_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2156480 391560 ) N + HALO 5000 5000 5000 5000 ;
    - prev_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1000500 2364960 ) FS + HALO 5000 5000 5000 5000 ;
    - surv_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 543260 107000 ) N + HALO 5000 5000 5000 5000 ;
    - surv_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1173000 107000 ) N + HALO 5000 5000 5000 5000 ;
    - sym_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2156480 1357560 ) FS + HALO 5000 5000 5000 5000 ;
    - sym_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2156480 874560 ) N + HALO 5000 5000 5000 5000 ;
    - sym_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1000500 1881960 ) W + HALO 5000 5000 5000 5000 ;
    - sym_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50140 1881960 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS
PINS 184 ;
    - clk_root + NET clk_root + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1098200 1000 ) N ;
    - dfe_i[0] + NET dfe_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1754000 1877000 ) N ;
    - dfe_i[10] + NET dfe_i[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1906992 1877000 ) N ;
    - dfe_i[11] + NET dfe_i[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1922291 1877000 ) N ;
    - dfe_i[1] + NET dfe_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1769299 1877000 ) N ;
    - dfe_i[2] + NET dfe_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1784598 1877000 ) N ;
    - dfe_i[3] + NET dfe_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1799898 1877000 ) N ;
    - dfe_i[4] + NET dfe_i[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1815197 1877000 ) N ;
    - dfe_i[5] + NET dfe_i[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1830496 1877000 ) N ;
    - dfe_i[6] + NET dfe_i[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1845795 1877000 ) N ;
    - dfe_i[7] + NET dfe_i[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1861094 1877000 ) N ;
    - dfe_i[8] + NET dfe_i[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1876394 1877000 ) N ;
    - dfe_i[9] + NET dfe_i[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1891693 1877000 ) N ;
    - dfe_q[0] + NET dfe_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1937590 1877000 ) N ;
    - dfe_q[10] + NET dfe_q[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2090582 1877000 ) N ;
    - dfe_q[11] + NET dfe_q[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2105882 1877000 ) N ;
    - dfe_q[1] + NET dfe_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1952890 1877000 ) N ;
    - dfe_q[2] + NET dfe_q[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1968189 1877000 ) N ;
    - dfe_q[3] + NET dfe_q[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1983488 1877000 ) N ;
    - dfe_q[4] + NET dfe_q[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1998787 1877000 ) N ;
    - dfe_q[5] + NET dfe_q[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2014086 1877000 ) N ;
    - dfe_q[6] + NET dfe_q[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2029386 1877000 ) N ;
    - dfe_q[7] + NET dfe_q[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2044685 1877000 ) N ;
    - dfe_q[8] + NET dfe_q[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2059984 1877000 ) N ;
    - dfe_q[9] + NET dfe_q[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2075283 1877000 ) N ;
    - dfe_sync + NET dfe_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1733000 1898000 ) N ;
    - dfe_valid + NET dfe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2121181 1877000 ) N ;
    - gap_ack + NET gap_ack + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 722532 1000 ) N ;
    - gap_freq[0] + NET u_scn.u_sequencer.gap_freq[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 751195 2889000 ) N ;
    - gap_freq[10] + NET u_scn.u_sequencer.gap_freq[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 894511 2889000 ) N ;
    - gap_freq[11] + NET u_scn.u_sequencer.gap_freq[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 908842 2889000 ) N ;
    - gap_freq[12] + NET u_scn.u_sequencer.gap_freq[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 923174 2889000 ) N ;
    - gap_freq[13] + NET u_scn.u_sequencer.gap_freq[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 937505 2889000 ) N ;
    - gap_freq[14] + NET u_scn.u_sequencer.gap_freq[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 951837 2889000 ) N ;
    - gap_freq[15] + NET u_scn.u_sequencer.gap_freq[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 966168 2889000 ) N ;
    - gap_freq[1] + NET u_scn.u_sequencer.gap_freq[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 765526 2889000 ) N ;
    - gap_freq[2] + NET u_scn.u_sequencer.gap_freq[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 779858 2889000 ) N ;
    - gap_freq[3] + NET u_scn.u_sequencer.gap_freq[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 794189 2889000 ) N ;
    - gap_freq[4] + NET u_scn.u_sequencer.gap_freq[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 808521 2889000 ) N ;
    - gap_freq[5] + NET u_scn.u_sequencer.gap_freq[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 822853 2889000 ) N ;
    - gap_freq[6] + NET u_scn.u_sequencer.gap_freq[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 837184 2889000 ) N ;
    - gap_freq[7] + NET u_scn.u_sequencer.gap_freq[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 851516 2889000 ) N ;
    - gap_freq[8] + NET u_scn.u_sequencer.gap_freq[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 865847 2889000 ) N ;
    - gap_freq[9] + NET u_scn.u_sequencer.gap_freq[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 880179 2889000 ) N ;
    - gap_retune + NET u_scn.u_sequencer.gap_retune + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 736863 2889000 ) N ;
    - gap_window + NET gap_window + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 708200 2889000 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 101042 ) N ;
    - paddr[10] + NET paddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 199606 ) N ;
    - paddr[11] + NET paddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 209462 ) N ;
    - paddr[1] + NET paddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 110898 ) N ;
    - paddr[2] + NET paddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 120755 ) N ;
    - paddr[3] + NET paddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 130611 ) N ;
    - paddr[4] + NET paddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 140467 ) N ;
    - paddr[5] + NET paddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 150324 ) N ;
    - paddr[6] + NET paddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 160180 ) N ;
    - paddr[7] + NET paddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 170037 ) N ;
    - paddr[8] + NET paddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 179893 ) N ;
    - paddr[9] + NET paddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 189749 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 51760 ) N ;
    - penable + NET penable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 81329 ) N ;
    - prdata[0] + NET u_apb.prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 534723 ) N ;
    - prdata[10] + NET u_apb.prdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 633287 ) N ;
    - prdata[11] + NET u_apb.prdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 643143 ) N ;
    - prdata[12] + NET u_apb.prdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 653000 ) N ;
    - prdata[13] + NET u_apb.prdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 662856 ) N ;
    - prdata[14] + NET u_apb.prdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 672712 ) N ;
    - prdata[15] + NET u_apb.prdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 682569 ) N ;
    - prdata[16] + NET u_apb.prdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 692425 ) N ;
    - prdata[17] + NET u_apb.prdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 702281 ) N ;
    - prdata[18] + NET u_apb.prdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 712138 ) N ;
    - prdata[19] + NET u_apb.prdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 721994 ) N ;
    - prdata[1] + NET u_apb.prdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 544579 ) N ;
    - prdata[20] + NET u_apb.prdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 731851 ) N ;
    - prdata[21] + NET u_apb.prdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 741707 ) N ;
    - prdata[22] + NET u_apb.prdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 751563 ) N ;
    - prdata[23] + NET u_apb.prdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 761420 ) N ;
    - prdata[24] + NET u_apb.prdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 771276 ) N ;
    - prdata[25] + NET u_apb.prdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 781133 ) N ;
    - prdata[26] + NET u_apb.prdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 790989 ) N ;
    - prdata[27] + NET u_apb.prdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 800845 ) N ;
    - prdata[28] + NET u_apb.prdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 810702 ) N ;
    - prdata[29] + NET u_apb.prdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 820558 ) N ;
    - prdata[2] + NET u_apb.prdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 554436 ) N ;
    - prdata[30] + NET u_apb.prdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 830414 ) N ;
    - prdata[31] + NET u_apb.prdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 840271 ) N ;
    - prdata[3] + NET u_apb.prdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 564292 ) N ;
    - prdata[4] + NET u_apb.prdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 574148 ) N ;
    - prdata[5] + NET u_apb.prdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 584005 ) N ;
    - prdata[6] + NET u_apb.prdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 593861 ) N ;
    - prdata[7] + NET u_apb.prdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 603718 ) N ;
    - prdata[8] + NET u_apb.prdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 613574 ) N ;
    - prdata[9] + NET u_apb.prdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 623430 ) N ;
    - pready + NET u_apb.pready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 850127 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 61616 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 71473 ) N ;
    - pslverr + NET u_apb.pslverr + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 859984 ) N ;
    - pwdata[0] + NET pwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 219319 ) N ;
    - pwdata[10] + NET pwdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 317882 ) N ;
    - pwdata[11] + NET pwdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 327739 ) N ;
    - pwdata[12] + NET pwdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 337595 ) N ;
    - pwdata[13] + NET pwdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 347452 ) N ;
    - pwdata[14] + NET pwdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 357308 ) N ;
    - pwdata[15] + NET pwdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 367164 ) N ;
    - pwdata[16] + NET pwdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 377021 ) N ;
    - pwdata[17] + NET pwdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 386877 ) N ;
    - pwdata[18] + NET pwdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 396733 ) N ;
    - pwdata[19] + NET pwdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 406590 ) N ;
    - pwdata[1] + NET pwdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 229175 ) N ;
    - pwdata[20] + NET pwdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 416446 ) N ;
    - pwdata[21] + NET pwdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 426303 ) N ;
    - pwdata[22] + NET pwdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 436159 ) N ;
    - pwdata[23] + NET pwdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 446015 ) N ;
    - pwdata[24] + NET pwdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 455872 ) N ;
    - pwdata[25] + NET pwdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 465728 ) N ;
    - pwdata[26] + NET pwdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 475585 ) N ;
    - pwdata[27] + NET pwdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 485441 ) N ;
    - pwdata[28] + NET pwdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 495297 ) N ;
    - pwdata[29] + NET pwdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 505154 ) N ;
    - pwdata[2] + NET pwdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 239031 ) N ;
    - pwdata[30] + NET pwdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 515010 ) N ;
    - pwdata[31] + NET pwdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 524867 ) N ;
    - pwdata[3] + NET pwdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 248888 ) N ;
    - pwdata[4] + NET pwdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 258744 ) N ;
    - pwdata[5] + NET pwdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 268600 ) N ;
    - pwdata[6] + NET pwdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 278457 ) N ;
    - pwdata[7] + NET pwdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 288313 ) N ;
    - pwdata[8] + NET pwdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 298170 ) N ;
    - pwdata[9] + NET pwdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 308026 ) N ;
    - pwrite + NET pwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 91186 ) N ;
    - res_data[0] + NET u_scn.u_format.res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 40240 1000 ) N ;
    - res_data[10] + NET u_scn.u_format.res_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 178246 1000 ) N ;
    - res_data[11] + NET u_scn.u_format.res_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 192046 1000 ) N ;
    - res_data[12] + NET u_scn.u_format.res_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 205847 1000 ) N ;
    - res_data[13] + NET u_scn.u_format.res_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 219647 1000 ) N ;
    - res_data[14] + NET u_scn.u_format.res_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 233448 1000 ) N ;
    - res_data[15] + NET u_scn.u_format.res_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 247249 1000 ) N ;
    - res_data[16] + NET u_scn.u_format.res_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 261049 1000 ) N ;
    - res_data[17] + NET u_scn.u_format.res_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 274850 1000 ) N ;
    - res_data[18] + NET u_scn.u_format.res_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 288650 1000 ) N ;
    - res_data[19] + NET u_scn.u_format.res_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 302451 1000 ) N ;
    - res_data[1] + NET u_scn.u_format.res_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 54041 1000 ) N ;
    - res_data[20] + NET u_scn.u_format.res_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 316251 1000 ) N ;
    - res_data[21] + NET u_scn.u_format.res_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 330052 1000 ) N ;
    - res_data[22] + NET u_scn.u_format.res_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 343853 1000 ) N ;
    - res_data[23] + NET u_scn.u_format.res_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 357653 1000 ) N ;
    - res_data[24] + NET u_scn.u_format.res_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 371454 1000 ) N ;
    - res_data[25] + NET u_scn.u_format.res_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 385254 1000 ) N ;
    - res_data[26] + NET u_scn.u_format.res_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 399055 1000 ) N ;
    - res_data[27] + NET u_scn.u_format.res_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 412855 1000 ) N ;
    - res_data[28] + NET u_scn.u_format.res_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 426656 1000 ) N ;
    - res_data[29] + NET u_scn.u_format.res_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 440457 1000 ) N ;
    - res_data[2] + NET u_scn.u_format.res_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 67841 1000 ) N ;
    - res_data[30] + NET u_scn.u_format.res_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 454257 1000 ) N ;
    - res_data[31] + NET u_scn.u_format.res_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 468058 1000 ) N ;
    - res_data[3] + NET u_scn.u_format.res_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 81642 1000 ) N ;
    - res_data[4] + NET u_scn.u_format.res_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 95442 1000 ) N ;
    - res_data[5] + NET u_scn.u_format.res_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 109243 1000 ) N ;
    - res_data[6] + NET u_scn.u_format.res_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 123043 1000 ) N ;
    - res_data[7] + NET u_scn.u_format.res_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 136844 1000 ) N ;
    - res_data[8] + NET u_scn.u_format.res_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 150645 1000 ) N ;
    - res_data[9] + NET u_scn.u_format.res_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 164445 1000 ) N ;
    - res_phase + NET u_clk.res_phase + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 509459 1000 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 495659 1000 ) N ;
    - res_valid + NET u_scn.u_format.res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 481858 1000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1082200 1000 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1094200 1000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1090200 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1102200 1000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1106200 1000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1110200 1000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1114200 1000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1118200 1000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1122200 1000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1126200 1000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1130200 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1134200 1000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1138200 1000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1142200 1000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1146200 1000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1150200 1000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1154200 1000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1158200 1000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1162200 1000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1086200 1000 ) N ;
END PINS
NETS 184 ;
    - clk_root ( PIN clk_root ) + USE SIGNAL ;
    - dfe_i[0] ( PIN dfe_i[0] ) + USE SIGNAL ;
    - dfe_i[10] ( PIN dfe_i[10] ) + USE SIGNAL ;
    - dfe_i[11] ( PIN dfe_i[11] ) + USE SIGNAL ;
    - dfe_i[1] ( PIN dfe_i[1] ) + USE SIGNAL ;
    - dfe_i[2] ( PIN dfe_i[2] ) + USE SIGNAL ;
    - dfe_i[3] ( PIN dfe_i[3] ) + USE SIGNAL ;
    - dfe_i[4] ( PIN dfe_i[4] ) + USE SIGNAL ;
    - dfe_i[5] ( PIN dfe_i[5] ) + USE SIGNAL ;
    - dfe_i[6] ( PIN dfe_i[6] ) + USE SIGNAL ;
    - dfe_i[7] ( PIN dfe_i[7] ) + USE SIGNAL ;
    - dfe_i[8] ( PIN dfe_i[8] ) + USE SIGNAL ;
    - dfe_i[9] ( PIN dfe_i[9] ) + USE SIGNAL ;
    - dfe_q[0] ( PIN dfe_q[0] ) + USE SIGNAL ;
    - dfe_q[10] ( PIN dfe_q[10] ) + USE SIGNAL ;
    - dfe_q[11] ( PIN dfe_q[11] ) + USE SIGNAL ;
    - dfe_q[1] ( PIN dfe_q[1] ) + USE SIGNAL ;
    - dfe_q[2] ( PIN dfe_q[2] ) + USE SIGNAL ;
    - dfe_q[3] ( PIN dfe_q[3] ) + USE SIGNAL ;
    - dfe_q[4] ( PIN dfe_q[4] ) + USE SIGNAL ;
    - dfe_q[5] ( PIN dfe_q[5] ) + USE SIGNAL ;
    - dfe_q[6] ( PIN dfe_q[6] ) + USE SIGNAL ;
    - dfe_q[7] ( PIN dfe_q[7] ) + USE SIGNAL ;
    - dfe_q[8] ( PIN dfe_q[8] ) + USE SIGNAL ;
    - dfe_q[9] ( PIN dfe_q[9] ) + USE SIGNAL ;
    - dfe_sync ( PIN dfe_sync ) + USE SIGNAL ;
    - dfe_valid ( PIN dfe_valid ) + USE SIGNAL ;
    - gap_ack ( PIN gap_ack ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[0] ( PIN gap_freq[0] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[10] ( PIN gap_freq[10] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[11] ( PIN gap_freq[11] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[12] ( PIN gap_freq[12] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[13] ( PIN gap_freq[13] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[14] ( PIN gap_freq[14] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[15] ( PIN gap_freq[15] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[1] ( PIN gap_freq[1] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[2] ( PIN gap_freq[2] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[3] ( PIN gap_freq[3] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[4] ( PIN gap_freq[4] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[5] ( PIN gap_freq[5] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[6] ( PIN gap_freq[6] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[7] ( PIN gap_freq[7] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[8] ( PIN gap_freq[8] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_freq[9] ( PIN gap_freq[9] ) + USE SIGNAL ;
    - u_scn.u_sequencer.gap_retune ( PIN gap_retune ) + USE SIGNAL ;
    - gap_window ( PIN gap_window ) + USE SIGNAL ;
    - paddr[0] ( PIN paddr[0] ) + USE SIGNAL ;
    - paddr[10] ( PIN paddr[10] ) + USE SIGNAL ;
    - paddr[11] ( PIN paddr[11] ) + USE SIGNAL ;
    - paddr[1] ( PIN paddr[1] ) + USE SIGNAL ;
    - paddr[2] ( PIN paddr[2] ) + USE SIGNAL ;
    - paddr[3] ( PIN paddr[3] ) + USE SIGNAL ;
    - paddr[4] ( PIN paddr[4] ) + USE SIGNAL ;
    - paddr[5] ( PIN paddr[5] ) + USE SIGNAL ;
    - paddr[6] ( PIN paddr[6] ) + USE SIGNAL ;
    - paddr[7] ( PIN paddr[7] ) + USE SIGNAL ;
    - paddr[8] ( PIN paddr[8] ) + USE SIGNAL ;
    - paddr[9] ( PIN paddr[9] ) + USE SIGNAL ;
    - pclk ( PIN pclk ) + USE SIGNAL ;
    - penable ( PIN penable ) + USE SIGNAL ;
    - u_apb.prdata[0] ( PIN prdata[0] ) + USE SIGNAL ;
    - u_apb.prdata[10] ( PIN prdata[10] ) + USE SIGNAL ;
    - u_apb.prdata[11] ( PIN prdata[11] ) + USE SIGNAL ;
    - u_apb.prdata[12] ( PIN prdata[12] ) + USE SIGNAL ;
    - u_apb.prdata[13] ( PIN prdata[13] ) + USE SIGNAL ;
    - u_apb.prdata[14] ( PIN prdata[14] ) + USE SIGNAL ;
    - u_apb.prdata[15] ( PIN prdata[15] ) + USE SIGNAL ;
    - u_apb.prdata[16] ( PIN prdata[16] ) + USE SIGNAL ;
    - u_apb.prdata[17] ( PIN prdata[17] ) + USE SIGNAL ;
    - u_apb.prdata[18] ( PIN prdata[18] ) + USE SIGNAL ;
    - u_apb.prdata[19] ( PIN prdata[19] ) + USE SIGNAL ;
    - u_apb.prdata[1] ( PIN prdata[1] ) + USE SIGNAL ;
    - u_apb.prdata[20] ( PIN prdata[20] ) + USE SIGNAL ;
    - u_apb.prdata[21] ( PIN prdata[21] ) + USE SIGNAL ;
    - u_apb.prdata[22] ( PIN prdata[22] ) + USE SIGNAL ;
    - u_apb.prdata[23] ( PIN prdata[23] ) + USE SIGNAL ;
    - u_apb.prdata[24] ( PIN prdata[24] ) + USE SIGNAL ;
    - u_apb.prdata[25] ( PIN prdata[25] ) + USE SIGNAL ;
    - u_apb.prdata[26] ( PIN prdata[26] ) + USE SIGNAL ;
    - u_apb.prdata[27] ( PIN prdata[27] ) + USE SIGNAL ;
    - u_apb.prdata[28] ( PIN prdata[28] ) + USE SIGNAL ;
    - u_apb.prdata[29] ( PIN prdata[29] ) + USE SIGNAL ;
    - u_apb.prdata[2] ( PIN prdata[2] ) + USE SIGNAL ;
    - u_apb.prdata[30] ( PIN prdata[30] ) + USE SIGNAL ;
    - u_apb.prdata[31] ( PIN prdata[31] ) + USE SIGNAL ;
    - u_apb.prdata[3] ( PIN prdata[3] ) + USE SIGNAL ;
    - u_apb.prdata[4] ( PIN prdata[4] ) + USE SIGNAL ;
    - u_apb.prdata[5] ( PIN prdata[5] ) + USE SIGNAL ;
    - u_apb.prdata[6] ( PIN prdata[6] ) + USE SIGNAL ;
    - u_apb.prdata[7] ( PIN prdata[7] ) + USE SIGNAL ;
    - u_apb.prdata[8] ( PIN prdata[8] ) + USE SIGNAL ;
    - u_apb.prdata[9] ( PIN prdata[9] ) + USE SIGNAL ;
    - u_apb.pready ( PIN pready ) + USE SIGNAL ;
    - presetn ( PIN presetn ) + USE SIGNAL ;
    - psel ( PIN psel ) + USE SIGNAL ;
    - u_apb.pslverr ( PIN pslverr ) + USE SIGNAL ;
    - pwdata[0] ( PIN pwdata[0] ) + USE SIGNAL ;
    - pwdata[10] ( PIN pwdata[10] ) + USE SIGNAL ;
    - pwdata[11] ( PIN pwdata[11] ) + USE SIGNAL ;
    - pwdata[12] ( PIN pwdata[12] ) + USE SIGNAL ;
    - pwdata[13] ( PIN pwdata[13] ) + USE SIGNAL ;
    - pwdata[14] ( PIN pwdata[14] ) + USE SIGNAL ;
    - pwdata[15] ( PIN pwdata[15] ) + USE SIGNAL ;
    - pwdata[16] ( PIN pwdata[16] ) + USE SIGNAL ;
    - pwdata[17] ( PIN pwdata[17] ) + USE SIGNAL ;
    - pwdata[18] ( PIN pwdata[18] ) + USE SIGNAL ;
    - pwdata[19] ( PIN pwdata[19] ) + USE SIGNAL ;
    - pwdata[1] ( PIN pwdata[1] ) + USE SIGNAL ;
    - pwdata[20] ( PIN pwdata[20] ) + USE SIGNAL ;
    - pwdata[21] ( PIN pwdata[21] ) + USE SIGNAL ;
    - pwdata[22] ( PIN pwdata[22] ) + USE SIGNAL ;
    - pwdata[23] ( PIN pwdata[23] ) + USE SIGNAL ;
    - pwdata[24] ( PIN pwdata[24] ) + USE SIGNAL ;
    - pwdata[25] ( PIN pwdata[25] ) + USE SIGNAL ;
    - pwdata[26] ( PIN pwdata[26] ) + USE SIGNAL ;
    - pwdata[27] ( PIN pwdata[27] ) + USE SIGNAL ;
    - pwdata[28] ( PIN pwdata[28] ) + USE SIGNAL ;
    - pwdata[29] ( PIN pwdata[29] ) + USE SIGNAL ;
    - pwdata[2] ( PIN pwdata[2] ) + USE SIGNAL ;
    - pwdata[30] ( PIN pwdata[30] ) + USE SIGNAL ;
    - pwdata[31] ( PIN pwdata[31] ) + USE SIGNAL ;
    - pwdata[3] ( PIN pwdata[3] ) + USE SIGNAL ;
    - pwdata[4] ( PIN pwdata[4] ) + USE SIGNAL ;
    - pwdata[5] ( PIN pwdata[5] ) + USE SIGNAL ;
    - pwdata[6] ( PIN pwdata[6] ) + USE SIGNAL ;
    - pwdata[7] ( PIN pwdata[7] ) + USE SIGNAL ;
    - pwdata[8] ( PIN pwdata[8] ) + USE SIGNAL ;
    - pwdata[9] ( PIN pwdata[9] ) + USE SIGNAL ;
    - pwrite ( PIN pwrite ) + USE SIGNAL ;
    - u_scn.u_format.res_data[0] ( PIN res_data[0] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[10] ( PIN res_data[10] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[11] ( PIN res_data[11] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[12] ( PIN res_data[12] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[13] ( PIN res_data[13] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[14] ( PIN res_data[14] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[15] ( PIN res_data[15] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[16] ( PIN res_data[16] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[17] ( PIN res_data[17] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[18] ( PIN res_data[18] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[19] ( PIN res_data[19] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[1] ( PIN res_data[1] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[20] ( PIN res_data[20] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[21] ( PIN res_data[21] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[22] ( PIN res_data[22] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[23] ( PIN res_data[23] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[24] ( PIN res_data[24] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[25] ( PIN res_data[25] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[26] ( PIN res_data[26] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[27] ( PIN res_data[27] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[28] ( PIN res_data[28] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[29] ( PIN res_data[29] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[2] ( PIN res_data[2] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[30] ( PIN res_data[30] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[31] ( PIN res_data[31] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[3] ( PIN res_data[3] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[4] ( PIN res_data[4] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[5] ( PIN res_data[5] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[6] ( PIN res_data[6] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[7] ( PIN res_data[7] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[8] ( PIN res_data[8] ) + USE SIGNAL ;
    - u_scn.u_format.res_data[9] ( PIN res_data[9] ) + USE SIGNAL ;
    - u_clk.res_phase ( PIN res_phase ) + USE SIGNAL ;
    - res_ready ( PIN res_ready ) + USE SIGNAL ;
    - u_scn.u_format.res_valid ( PIN res_valid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
