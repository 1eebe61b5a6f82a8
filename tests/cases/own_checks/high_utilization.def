# Layout at 70% utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN high_utilization ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 360 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
    - flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1080 ) FS ;
    - gate_0_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 1080 ) FS ;
    - gate_0_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 1080 ) FS ;
    - gate_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 1080 ) FS ;
    - fill_0_0 FILLER_ASAP7_75t_R + PLACED ( 4860 1080 ) FS ;
    - fill_0_1 FILLER_ASAP7_75t_R + PLACED ( 4914 1080 ) FS ;
    - fill_0_2 FILLER_ASAP7_75t_R + PLACED ( 4968 1080 ) FS ;
    - fill_0_3 FILLER_ASAP7_75t_R + PLACED ( 5022 1080 ) FS ;
    - fill_0_4 FILLER_ASAP7_75t_R + PLACED ( 5076 1080 ) FS ;
    - fill_0_5 FILLER_ASAP7_75t_R + PLACED ( 5130 1080 ) FS ;
    - fill_0_6 FILLER_ASAP7_75t_R + PLACED ( 5184 1080 ) FS ;
    - fill_0_7 FILLER_ASAP7_75t_R + PLACED ( 5238 1080 ) FS ;
    - fill_0_8 FILLER_ASAP7_75t_R + PLACED ( 5292 1080 ) FS ;
    - fill_0_9 FILLER_ASAP7_75t_R + PLACED ( 5346 1080 ) FS ;
    - fill_0_10 FILLER_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
    - fill_0_11 FILLER_ASAP7_75t_R + PLACED ( 5454 1080 ) FS ;
    - fill_0_12 FILLER_ASAP7_75t_R + PLACED ( 5508 1080 ) FS ;
    - fill_0_13 FILLER_ASAP7_75t_R + PLACED ( 5562 1080 ) FS ;
    - fill_0_14 FILLER_ASAP7_75t_R + PLACED ( 5616 1080 ) FS ;
    - fill_0_15 FILLER_ASAP7_75t_R + PLACED ( 5670 1080 ) FS ;
    - fill_0_16 FILLER_ASAP7_75t_R + PLACED ( 5724 1080 ) FS ;
    - fill_0_17 FILLER_ASAP7_75t_R + PLACED ( 5778 1080 ) FS ;
    - fill_0_18 FILLER_ASAP7_75t_R + PLACED ( 5832 1080 ) FS ;
    - fill_0_19 FILLER_ASAP7_75t_R + PLACED ( 5886 1080 ) FS ;
    - fill_0_20 FILLER_ASAP7_75t_R + PLACED ( 5940 1080 ) FS ;
    - fill_0_21 FILLER_ASAP7_75t_R + PLACED ( 5994 1080 ) FS ;
    - fill_0_22 FILLER_ASAP7_75t_R + PLACED ( 6048 1080 ) FS ;
    - fill_0_23 FILLER_ASAP7_75t_R + PLACED ( 6102 1080 ) FS ;
    - fill_0_24 FILLER_ASAP7_75t_R + PLACED ( 6156 1080 ) FS ;
    - fill_0_25 FILLER_ASAP7_75t_R + PLACED ( 6210 1080 ) FS ;
    - fill_0_26 FILLER_ASAP7_75t_R + PLACED ( 6264 1080 ) FS ;
    - fill_0_27 FILLER_ASAP7_75t_R + PLACED ( 6318 1080 ) FS ;
    - fill_0_28 FILLER_ASAP7_75t_R + PLACED ( 6372 1080 ) FS ;
    - fill_0_29 FILLER_ASAP7_75t_R + PLACED ( 6426 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1350 ) N ;
    - gate_1_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 1350 ) N ;
    - gate_1_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 1350 ) N ;
    - gate_1_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 1350 ) N ;
    - fill_1_0 FILLER_ASAP7_75t_R + PLACED ( 4860 1350 ) N ;
    - fill_1_1 FILLER_ASAP7_75t_R + PLACED ( 4914 1350 ) N ;
    - fill_1_2 FILLER_ASAP7_75t_R + PLACED ( 4968 1350 ) N ;
    - fill_1_3 FILLER_ASAP7_75t_R + PLACED ( 5022 1350 ) N ;
    - fill_1_4 FILLER_ASAP7_75t_R + PLACED ( 5076 1350 ) N ;
    - fill_1_5 FILLER_ASAP7_75t_R + PLACED ( 5130 1350 ) N ;
    - fill_1_6 FILLER_ASAP7_75t_R + PLACED ( 5184 1350 ) N ;
    - fill_1_7 FILLER_ASAP7_75t_R + PLACED ( 5238 1350 ) N ;
    - fill_1_8 FILLER_ASAP7_75t_R + PLACED ( 5292 1350 ) N ;
    - fill_1_9 FILLER_ASAP7_75t_R + PLACED ( 5346 1350 ) N ;
    - fill_1_10 FILLER_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - fill_1_11 FILLER_ASAP7_75t_R + PLACED ( 5454 1350 ) N ;
    - fill_1_12 FILLER_ASAP7_75t_R + PLACED ( 5508 1350 ) N ;
    - fill_1_13 FILLER_ASAP7_75t_R + PLACED ( 5562 1350 ) N ;
    - fill_1_14 FILLER_ASAP7_75t_R + PLACED ( 5616 1350 ) N ;
    - fill_1_15 FILLER_ASAP7_75t_R + PLACED ( 5670 1350 ) N ;
    - fill_1_16 FILLER_ASAP7_75t_R + PLACED ( 5724 1350 ) N ;
    - fill_1_17 FILLER_ASAP7_75t_R + PLACED ( 5778 1350 ) N ;
    - fill_1_18 FILLER_ASAP7_75t_R + PLACED ( 5832 1350 ) N ;
    - fill_1_19 FILLER_ASAP7_75t_R + PLACED ( 5886 1350 ) N ;
    - fill_1_20 FILLER_ASAP7_75t_R + PLACED ( 5940 1350 ) N ;
    - fill_1_21 FILLER_ASAP7_75t_R + PLACED ( 5994 1350 ) N ;
    - fill_1_22 FILLER_ASAP7_75t_R + PLACED ( 6048 1350 ) N ;
    - fill_1_23 FILLER_ASAP7_75t_R + PLACED ( 6102 1350 ) N ;
    - fill_1_24 FILLER_ASAP7_75t_R + PLACED ( 6156 1350 ) N ;
    - fill_1_25 FILLER_ASAP7_75t_R + PLACED ( 6210 1350 ) N ;
    - fill_1_26 FILLER_ASAP7_75t_R + PLACED ( 6264 1350 ) N ;
    - fill_1_27 FILLER_ASAP7_75t_R + PLACED ( 6318 1350 ) N ;
    - fill_1_28 FILLER_ASAP7_75t_R + PLACED ( 6372 1350 ) N ;
    - fill_1_29 FILLER_ASAP7_75t_R + PLACED ( 6426 1350 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - flop_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1620 ) FS ;
    - flop_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1620 ) FS ;
    - gate_2_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 1620 ) FS ;
    - gate_2_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 1620 ) FS ;
    - gate_2_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 1620 ) FS ;
    - fill_2_0 FILLER_ASAP7_75t_R + PLACED ( 4860 1620 ) FS ;
    - fill_2_1 FILLER_ASAP7_75t_R + PLACED ( 4914 1620 ) FS ;
    - fill_2_2 FILLER_ASAP7_75t_R + PLACED ( 4968 1620 ) FS ;
    - fill_2_3 FILLER_ASAP7_75t_R + PLACED ( 5022 1620 ) FS ;
    - fill_2_4 FILLER_ASAP7_75t_R + PLACED ( 5076 1620 ) FS ;
    - fill_2_5 FILLER_ASAP7_75t_R + PLACED ( 5130 1620 ) FS ;
    - fill_2_6 FILLER_ASAP7_75t_R + PLACED ( 5184 1620 ) FS ;
    - fill_2_7 FILLER_ASAP7_75t_R + PLACED ( 5238 1620 ) FS ;
    - fill_2_8 FILLER_ASAP7_75t_R + PLACED ( 5292 1620 ) FS ;
    - fill_2_9 FILLER_ASAP7_75t_R + PLACED ( 5346 1620 ) FS ;
    - fill_2_10 FILLER_ASAP7_75t_R + PLACED ( 5400 1620 ) FS ;
    - fill_2_11 FILLER_ASAP7_75t_R + PLACED ( 5454 1620 ) FS ;
    - fill_2_12 FILLER_ASAP7_75t_R + PLACED ( 5508 1620 ) FS ;
    - fill_2_13 FILLER_ASAP7_75t_R + PLACED ( 5562 1620 ) FS ;
    - fill_2_14 FILLER_ASAP7_75t_R + PLACED ( 5616 1620 ) FS ;
    - fill_2_15 FILLER_ASAP7_75t_R + PLACED ( 5670 1620 ) FS ;
    - fill_2_16 FILLER_ASAP7_75t_R + PLACED ( 5724 1620 ) FS ;
    - fill_2_17 FILLER_ASAP7_75t_R + PLACED ( 5778 1620 ) FS ;
    - fill_2_18 FILLER_ASAP7_75t_R + PLACED ( 5832 1620 ) FS ;
    - fill_2_19 FILLER_ASAP7_75t_R + PLACED ( 5886 1620 ) FS ;
    - fill_2_20 FILLER_ASAP7_75t_R + PLACED ( 5940 1620 ) FS ;
    - fill_2_21 FILLER_ASAP7_75t_R + PLACED ( 5994 1620 ) FS ;
    - fill_2_22 FILLER_ASAP7_75t_R + PLACED ( 6048 1620 ) FS ;
    - fill_2_23 FILLER_ASAP7_75t_R + PLACED ( 6102 1620 ) FS ;
    - fill_2_24 FILLER_ASAP7_75t_R + PLACED ( 6156 1620 ) FS ;
    - fill_2_25 FILLER_ASAP7_75t_R + PLACED ( 6210 1620 ) FS ;
    - fill_2_26 FILLER_ASAP7_75t_R + PLACED ( 6264 1620 ) FS ;
    - fill_2_27 FILLER_ASAP7_75t_R + PLACED ( 6318 1620 ) FS ;
    - fill_2_28 FILLER_ASAP7_75t_R + PLACED ( 6372 1620 ) FS ;
    - fill_2_29 FILLER_ASAP7_75t_R + PLACED ( 6426 1620 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - flop_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1890 ) N ;
    - flop_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1890 ) N ;
    - gate_3_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 1890 ) N ;
    - gate_3_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 1890 ) N ;
    - gate_3_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 1890 ) N ;
    - fill_3_0 FILLER_ASAP7_75t_R + PLACED ( 4860 1890 ) N ;
    - fill_3_1 FILLER_ASAP7_75t_R + PLACED ( 4914 1890 ) N ;
    - fill_3_2 FILLER_ASAP7_75t_R + PLACED ( 4968 1890 ) N ;
    - fill_3_3 FILLER_ASAP7_75t_R + PLACED ( 5022 1890 ) N ;
    - fill_3_4 FILLER_ASAP7_75t_R + PLACED ( 5076 1890 ) N ;
    - fill_3_5 FILLER_ASAP7_75t_R + PLACED ( 5130 1890 ) N ;
    - fill_3_6 FILLER_ASAP7_75t_R + PLACED ( 5184 1890 ) N ;
    - fill_3_7 FILLER_ASAP7_75t_R + PLACED ( 5238 1890 ) N ;
    - fill_3_8 FILLER_ASAP7_75t_R + PLACED ( 5292 1890 ) N ;
    - fill_3_9 FILLER_ASAP7_75t_R + PLACED ( 5346 1890 ) N ;
    - fill_3_10 FILLER_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - fill_3_11 FILLER_ASAP7_75t_R + PLACED ( 5454 1890 ) N ;
    - fill_3_12 FILLER_ASAP7_75t_R + PLACED ( 5508 1890 ) N ;
    - fill_3_13 FILLER_ASAP7_75t_R + PLACED ( 5562 1890 ) N ;
    - fill_3_14 FILLER_ASAP7_75t_R + PLACED ( 5616 1890 ) N ;
    - fill_3_15 FILLER_ASAP7_75t_R + PLACED ( 5670 1890 ) N ;
    - fill_3_16 FILLER_ASAP7_75t_R + PLACED ( 5724 1890 ) N ;
    - fill_3_17 FILLER_ASAP7_75t_R + PLACED ( 5778 1890 ) N ;
    - fill_3_18 FILLER_ASAP7_75t_R + PLACED ( 5832 1890 ) N ;
    - fill_3_19 FILLER_ASAP7_75t_R + PLACED ( 5886 1890 ) N ;
    - fill_3_20 FILLER_ASAP7_75t_R + PLACED ( 5940 1890 ) N ;
    - fill_3_21 FILLER_ASAP7_75t_R + PLACED ( 5994 1890 ) N ;
    - fill_3_22 FILLER_ASAP7_75t_R + PLACED ( 6048 1890 ) N ;
    - fill_3_23 FILLER_ASAP7_75t_R + PLACED ( 6102 1890 ) N ;
    - fill_3_24 FILLER_ASAP7_75t_R + PLACED ( 6156 1890 ) N ;
    - fill_3_25 FILLER_ASAP7_75t_R + PLACED ( 6210 1890 ) N ;
    - fill_3_26 FILLER_ASAP7_75t_R + PLACED ( 6264 1890 ) N ;
    - fill_3_27 FILLER_ASAP7_75t_R + PLACED ( 6318 1890 ) N ;
    - fill_3_28 FILLER_ASAP7_75t_R + PLACED ( 6372 1890 ) N ;
    - fill_3_29 FILLER_ASAP7_75t_R + PLACED ( 6426 1890 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - flop_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2160 ) FS ;
    - flop_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2160 ) FS ;
    - gate_4_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 2160 ) FS ;
    - gate_4_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 2160 ) FS ;
    - gate_4_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 2160 ) FS ;
    - fill_4_0 FILLER_ASAP7_75t_R + PLACED ( 4860 2160 ) FS ;
    - fill_4_1 FILLER_ASAP7_75t_R + PLACED ( 4914 2160 ) FS ;
    - fill_4_2 FILLER_ASAP7_75t_R + PLACED ( 4968 2160 ) FS ;
    - fill_4_3 FILLER_ASAP7_75t_R + PLACED ( 5022 2160 ) FS ;
    - fill_4_4 FILLER_ASAP7_75t_R + PLACED ( 5076 2160 ) FS ;
    - fill_4_5 FILLER_ASAP7_75t_R + PLACED ( 5130 2160 ) FS ;
    - fill_4_6 FILLER_ASAP7_75t_R + PLACED ( 5184 2160 ) FS ;
    - fill_4_7 FILLER_ASAP7_75t_R + PLACED ( 5238 2160 ) FS ;
    - fill_4_8 FILLER_ASAP7_75t_R + PLACED ( 5292 2160 ) FS ;
    - fill_4_9 FILLER_ASAP7_75t_R + PLACED ( 5346 2160 ) FS ;
    - fill_4_10 FILLER_ASAP7_75t_R + PLACED ( 5400 2160 ) FS ;
    - fill_4_11 FILLER_ASAP7_75t_R + PLACED ( 5454 2160 ) FS ;
    - fill_4_12 FILLER_ASAP7_75t_R + PLACED ( 5508 2160 ) FS ;
    - fill_4_13 FILLER_ASAP7_75t_R + PLACED ( 5562 2160 ) FS ;
    - fill_4_14 FILLER_ASAP7_75t_R + PLACED ( 5616 2160 ) FS ;
    - fill_4_15 FILLER_ASAP7_75t_R + PLACED ( 5670 2160 ) FS ;
    - fill_4_16 FILLER_ASAP7_75t_R + PLACED ( 5724 2160 ) FS ;
    - fill_4_17 FILLER_ASAP7_75t_R + PLACED ( 5778 2160 ) FS ;
    - fill_4_18 FILLER_ASAP7_75t_R + PLACED ( 5832 2160 ) FS ;
    - fill_4_19 FILLER_ASAP7_75t_R + PLACED ( 5886 2160 ) FS ;
    - fill_4_20 FILLER_ASAP7_75t_R + PLACED ( 5940 2160 ) FS ;
    - fill_4_21 FILLER_ASAP7_75t_R + PLACED ( 5994 2160 ) FS ;
    - fill_4_22 FILLER_ASAP7_75t_R + PLACED ( 6048 2160 ) FS ;
    - fill_4_23 FILLER_ASAP7_75t_R + PLACED ( 6102 2160 ) FS ;
    - fill_4_24 FILLER_ASAP7_75t_R + PLACED ( 6156 2160 ) FS ;
    - fill_4_25 FILLER_ASAP7_75t_R + PLACED ( 6210 2160 ) FS ;
    - fill_4_26 FILLER_ASAP7_75t_R + PLACED ( 6264 2160 ) FS ;
    - fill_4_27 FILLER_ASAP7_75t_R + PLACED ( 6318 2160 ) FS ;
    - fill_4_28 FILLER_ASAP7_75t_R + PLACED ( 6372 2160 ) FS ;
    - fill_4_29 FILLER_ASAP7_75t_R + PLACED ( 6426 2160 ) FS ;
    - tap_5 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - flop_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2430 ) N ;
    - flop_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2430 ) N ;
    - gate_5_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 2430 ) N ;
    - gate_5_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 2430 ) N ;
    - gate_5_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 2430 ) N ;
    - fill_5_0 FILLER_ASAP7_75t_R + PLACED ( 4860 2430 ) N ;
    - fill_5_1 FILLER_ASAP7_75t_R + PLACED ( 4914 2430 ) N ;
    - fill_5_2 FILLER_ASAP7_75t_R + PLACED ( 4968 2430 ) N ;
    - fill_5_3 FILLER_ASAP7_75t_R + PLACED ( 5022 2430 ) N ;
    - fill_5_4 FILLER_ASAP7_75t_R + PLACED ( 5076 2430 ) N ;
    - fill_5_5 FILLER_ASAP7_75t_R + PLACED ( 5130 2430 ) N ;
    - fill_5_6 FILLER_ASAP7_75t_R + PLACED ( 5184 2430 ) N ;
    - fill_5_7 FILLER_ASAP7_75t_R + PLACED ( 5238 2430 ) N ;
    - fill_5_8 FILLER_ASAP7_75t_R + PLACED ( 5292 2430 ) N ;
    - fill_5_9 FILLER_ASAP7_75t_R + PLACED ( 5346 2430 ) N ;
    - fill_5_10 FILLER_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - fill_5_11 FILLER_ASAP7_75t_R + PLACED ( 5454 2430 ) N ;
    - fill_5_12 FILLER_ASAP7_75t_R + PLACED ( 5508 2430 ) N ;
    - fill_5_13 FILLER_ASAP7_75t_R + PLACED ( 5562 2430 ) N ;
    - fill_5_14 FILLER_ASAP7_75t_R + PLACED ( 5616 2430 ) N ;
    - fill_5_15 FILLER_ASAP7_75t_R + PLACED ( 5670 2430 ) N ;
    - fill_5_16 FILLER_ASAP7_75t_R + PLACED ( 5724 2430 ) N ;
    - fill_5_17 FILLER_ASAP7_75t_R + PLACED ( 5778 2430 ) N ;
    - fill_5_18 FILLER_ASAP7_75t_R + PLACED ( 5832 2430 ) N ;
    - fill_5_19 FILLER_ASAP7_75t_R + PLACED ( 5886 2430 ) N ;
    - fill_5_20 FILLER_ASAP7_75t_R + PLACED ( 5940 2430 ) N ;
    - fill_5_21 FILLER_ASAP7_75t_R + PLACED ( 5994 2430 ) N ;
    - fill_5_22 FILLER_ASAP7_75t_R + PLACED ( 6048 2430 ) N ;
    - fill_5_23 FILLER_ASAP7_75t_R + PLACED ( 6102 2430 ) N ;
    - fill_5_24 FILLER_ASAP7_75t_R + PLACED ( 6156 2430 ) N ;
    - fill_5_25 FILLER_ASAP7_75t_R + PLACED ( 6210 2430 ) N ;
    - fill_5_26 FILLER_ASAP7_75t_R + PLACED ( 6264 2430 ) N ;
    - fill_5_27 FILLER_ASAP7_75t_R + PLACED ( 6318 2430 ) N ;
    - fill_5_28 FILLER_ASAP7_75t_R + PLACED ( 6372 2430 ) N ;
    - fill_5_29 FILLER_ASAP7_75t_R + PLACED ( 6426 2430 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2700 ) FS ;
    - flop_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2700 ) FS ;
    - flop_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2700 ) FS ;
    - gate_6_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 2700 ) FS ;
    - gate_6_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 2700 ) FS ;
    - gate_6_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 2700 ) FS ;
    - fill_6_0 FILLER_ASAP7_75t_R + PLACED ( 4860 2700 ) FS ;
    - fill_6_1 FILLER_ASAP7_75t_R + PLACED ( 4914 2700 ) FS ;
    - fill_6_2 FILLER_ASAP7_75t_R + PLACED ( 4968 2700 ) FS ;
    - fill_6_3 FILLER_ASAP7_75t_R + PLACED ( 5022 2700 ) FS ;
    - fill_6_4 FILLER_ASAP7_75t_R + PLACED ( 5076 2700 ) FS ;
    - fill_6_5 FILLER_ASAP7_75t_R + PLACED ( 5130 2700 ) FS ;
    - fill_6_6 FILLER_ASAP7_75t_R + PLACED ( 5184 2700 ) FS ;
    - fill_6_7 FILLER_ASAP7_75t_R + PLACED ( 5238 2700 ) FS ;
    - fill_6_8 FILLER_ASAP7_75t_R + PLACED ( 5292 2700 ) FS ;
    - fill_6_9 FILLER_ASAP7_75t_R + PLACED ( 5346 2700 ) FS ;
    - fill_6_10 FILLER_ASAP7_75t_R + PLACED ( 5400 2700 ) FS ;
    - fill_6_11 FILLER_ASAP7_75t_R + PLACED ( 5454 2700 ) FS ;
    - fill_6_12 FILLER_ASAP7_75t_R + PLACED ( 5508 2700 ) FS ;
    - fill_6_13 FILLER_ASAP7_75t_R + PLACED ( 5562 2700 ) FS ;
    - fill_6_14 FILLER_ASAP7_75t_R + PLACED ( 5616 2700 ) FS ;
    - fill_6_15 FILLER_ASAP7_75t_R + PLACED ( 5670 2700 ) FS ;
    - fill_6_16 FILLER_ASAP7_75t_R + PLACED ( 5724 2700 ) FS ;
    - fill_6_17 FILLER_ASAP7_75t_R + PLACED ( 5778 2700 ) FS ;
    - fill_6_18 FILLER_ASAP7_75t_R + PLACED ( 5832 2700 ) FS ;
    - fill_6_19 FILLER_ASAP7_75t_R + PLACED ( 5886 2700 ) FS ;
    - fill_6_20 FILLER_ASAP7_75t_R + PLACED ( 5940 2700 ) FS ;
    - fill_6_21 FILLER_ASAP7_75t_R + PLACED ( 5994 2700 ) FS ;
    - fill_6_22 FILLER_ASAP7_75t_R + PLACED ( 6048 2700 ) FS ;
    - fill_6_23 FILLER_ASAP7_75t_R + PLACED ( 6102 2700 ) FS ;
    - fill_6_24 FILLER_ASAP7_75t_R + PLACED ( 6156 2700 ) FS ;
    - fill_6_25 FILLER_ASAP7_75t_R + PLACED ( 6210 2700 ) FS ;
    - fill_6_26 FILLER_ASAP7_75t_R + PLACED ( 6264 2700 ) FS ;
    - fill_6_27 FILLER_ASAP7_75t_R + PLACED ( 6318 2700 ) FS ;
    - fill_6_28 FILLER_ASAP7_75t_R + PLACED ( 6372 2700 ) FS ;
    - fill_6_29 FILLER_ASAP7_75t_R + PLACED ( 6426 2700 ) FS ;
    - tap_7 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2970 ) N ;
    - flop_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2970 ) N ;
    - flop_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2970 ) N ;
    - gate_7_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 2970 ) N ;
    - gate_7_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 2970 ) N ;
    - gate_7_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 2970 ) N ;
    - fill_7_0 FILLER_ASAP7_75t_R + PLACED ( 4860 2970 ) N ;
    - fill_7_1 FILLER_ASAP7_75t_R + PLACED ( 4914 2970 ) N ;
    - fill_7_2 FILLER_ASAP7_75t_R + PLACED ( 4968 2970 ) N ;
    - fill_7_3 FILLER_ASAP7_75t_R + PLACED ( 5022 2970 ) N ;
    - fill_7_4 FILLER_ASAP7_75t_R + PLACED ( 5076 2970 ) N ;
    - fill_7_5 FILLER_ASAP7_75t_R + PLACED ( 5130 2970 ) N ;
    - fill_7_6 FILLER_ASAP7_75t_R + PLACED ( 5184 2970 ) N ;
    - fill_7_7 FILLER_ASAP7_75t_R + PLACED ( 5238 2970 ) N ;
    - fill_7_8 FILLER_ASAP7_75t_R + PLACED ( 5292 2970 ) N ;
    - fill_7_9 FILLER_ASAP7_75t_R + PLACED ( 5346 2970 ) N ;
    - fill_7_10 FILLER_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - fill_7_11 FILLER_ASAP7_75t_R + PLACED ( 5454 2970 ) N ;
    - fill_7_12 FILLER_ASAP7_75t_R + PLACED ( 5508 2970 ) N ;
    - fill_7_13 FILLER_ASAP7_75t_R + PLACED ( 5562 2970 ) N ;
    - fill_7_14 FILLER_ASAP7_75t_R + PLACED ( 5616 2970 ) N ;
    - fill_7_15 FILLER_ASAP7_75t_R + PLACED ( 5670 2970 ) N ;
    - fill_7_16 FILLER_ASAP7_75t_R + PLACED ( 5724 2970 ) N ;
    - fill_7_17 FILLER_ASAP7_75t_R + PLACED ( 5778 2970 ) N ;
    - fill_7_18 FILLER_ASAP7_75t_R + PLACED ( 5832 2970 ) N ;
    - fill_7_19 FILLER_ASAP7_75t_R + PLACED ( 5886 2970 ) N ;
    - fill_7_20 FILLER_ASAP7_75t_R + PLACED ( 5940 2970 ) N ;
    - fill_7_21 FILLER_ASAP7_75t_R + PLACED ( 5994 2970 ) N ;
    - fill_7_22 FILLER_ASAP7_75t_R + PLACED ( 6048 2970 ) N ;
    - fill_7_23 FILLER_ASAP7_75t_R + PLACED ( 6102 2970 ) N ;
    - fill_7_24 FILLER_ASAP7_75t_R + PLACED ( 6156 2970 ) N ;
    - fill_7_25 FILLER_ASAP7_75t_R + PLACED ( 6210 2970 ) N ;
    - fill_7_26 FILLER_ASAP7_75t_R + PLACED ( 6264 2970 ) N ;
    - fill_7_27 FILLER_ASAP7_75t_R + PLACED ( 6318 2970 ) N ;
    - fill_7_28 FILLER_ASAP7_75t_R + PLACED ( 6372 2970 ) N ;
    - fill_7_29 FILLER_ASAP7_75t_R + PLACED ( 6426 2970 ) N ;
    - tap_8 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3240 ) FS ;
    - flop_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 3240 ) FS ;
    - flop_8_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 3240 ) FS ;
    - gate_8_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 3240 ) FS ;
    - gate_8_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 3240 ) FS ;
    - gate_8_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 3240 ) FS ;
    - fill_8_0 FILLER_ASAP7_75t_R + PLACED ( 4860 3240 ) FS ;
    - fill_8_1 FILLER_ASAP7_75t_R + PLACED ( 4914 3240 ) FS ;
    - fill_8_2 FILLER_ASAP7_75t_R + PLACED ( 4968 3240 ) FS ;
    - fill_8_3 FILLER_ASAP7_75t_R + PLACED ( 5022 3240 ) FS ;
    - fill_8_4 FILLER_ASAP7_75t_R + PLACED ( 5076 3240 ) FS ;
    - fill_8_5 FILLER_ASAP7_75t_R + PLACED ( 5130 3240 ) FS ;
    - fill_8_6 FILLER_ASAP7_75t_R + PLACED ( 5184 3240 ) FS ;
    - fill_8_7 FILLER_ASAP7_75t_R + PLACED ( 5238 3240 ) FS ;
    - fill_8_8 FILLER_ASAP7_75t_R + PLACED ( 5292 3240 ) FS ;
    - fill_8_9 FILLER_ASAP7_75t_R + PLACED ( 5346 3240 ) FS ;
    - fill_8_10 FILLER_ASAP7_75t_R + PLACED ( 5400 3240 ) FS ;
    - fill_8_11 FILLER_ASAP7_75t_R + PLACED ( 5454 3240 ) FS ;
    - fill_8_12 FILLER_ASAP7_75t_R + PLACED ( 5508 3240 ) FS ;
    - fill_8_13 FILLER_ASAP7_75t_R + PLACED ( 5562 3240 ) FS ;
    - fill_8_14 FILLER_ASAP7_75t_R + PLACED ( 5616 3240 ) FS ;
    - fill_8_15 FILLER_ASAP7_75t_R + PLACED ( 5670 3240 ) FS ;
    - fill_8_16 FILLER_ASAP7_75t_R + PLACED ( 5724 3240 ) FS ;
    - fill_8_17 FILLER_ASAP7_75t_R + PLACED ( 5778 3240 ) FS ;
    - fill_8_18 FILLER_ASAP7_75t_R + PLACED ( 5832 3240 ) FS ;
    - fill_8_19 FILLER_ASAP7_75t_R + PLACED ( 5886 3240 ) FS ;
    - fill_8_20 FILLER_ASAP7_75t_R + PLACED ( 5940 3240 ) FS ;
    - fill_8_21 FILLER_ASAP7_75t_R + PLACED ( 5994 3240 ) FS ;
    - fill_8_22 FILLER_ASAP7_75t_R + PLACED ( 6048 3240 ) FS ;
    - fill_8_23 FILLER_ASAP7_75t_R + PLACED ( 6102 3240 ) FS ;
    - fill_8_24 FILLER_ASAP7_75t_R + PLACED ( 6156 3240 ) FS ;
    - fill_8_25 FILLER_ASAP7_75t_R + PLACED ( 6210 3240 ) FS ;
    - fill_8_26 FILLER_ASAP7_75t_R + PLACED ( 6264 3240 ) FS ;
    - fill_8_27 FILLER_ASAP7_75t_R + PLACED ( 6318 3240 ) FS ;
    - fill_8_28 FILLER_ASAP7_75t_R + PLACED ( 6372 3240 ) FS ;
    - fill_8_29 FILLER_ASAP7_75t_R + PLACED ( 6426 3240 ) FS ;
    - tap_9 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3510 ) N ;
    - flop_9_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 3510 ) N ;
    - flop_9_1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 3510 ) N ;
    - gate_9_0 NAND2x1_ASAP7_75t_R + PLACED ( 3888 3510 ) N ;
    - gate_9_1 NAND2x1_ASAP7_75t_R + PLACED ( 4212 3510 ) N ;
    - gate_9_2 NAND2x1_ASAP7_75t_R + PLACED ( 4536 3510 ) N ;
    - fill_9_0 FILLER_ASAP7_75t_R + PLACED ( 4860 3510 ) N ;
    - fill_9_1 FILLER_ASAP7_75t_R + PLACED ( 4914 3510 ) N ;
    - fill_9_2 FILLER_ASAP7_75t_R + PLACED ( 4968 3510 ) N ;
    - fill_9_3 FILLER_ASAP7_75t_R + PLACED ( 5022 3510 ) N ;
    - fill_9_4 FILLER_ASAP7_75t_R + PLACED ( 5076 3510 ) N ;
    - fill_9_5 FILLER_ASAP7_75t_R + PLACED ( 5130 3510 ) N ;
    - fill_9_6 FILLER_ASAP7_75t_R + PLACED ( 5184 3510 ) N ;
    - fill_9_7 FILLER_ASAP7_75t_R + PLACED ( 5238 3510 ) N ;
    - fill_9_8 FILLER_ASAP7_75t_R + PLACED ( 5292 3510 ) N ;
    - fill_9_9 FILLER_ASAP7_75t_R + PLACED ( 5346 3510 ) N ;
    - fill_9_10 FILLER_ASAP7_75t_R + PLACED ( 5400 3510 ) N ;
    - fill_9_11 FILLER_ASAP7_75t_R + PLACED ( 5454 3510 ) N ;
    - fill_9_12 FILLER_ASAP7_75t_R + PLACED ( 5508 3510 ) N ;
    - fill_9_13 FILLER_ASAP7_75t_R + PLACED ( 5562 3510 ) N ;
    - fill_9_14 FILLER_ASAP7_75t_R + PLACED ( 5616 3510 ) N ;
    - fill_9_15 FILLER_ASAP7_75t_R + PLACED ( 5670 3510 ) N ;
    - fill_9_16 FILLER_ASAP7_75t_R + PLACED ( 5724 3510 ) N ;
    - fill_9_17 FILLER_ASAP7_75t_R + PLACED ( 5778 3510 ) N ;
    - fill_9_18 FILLER_ASAP7_75t_R + PLACED ( 5832 3510 ) N ;
    - fill_9_19 FILLER_ASAP7_75t_R + PLACED ( 5886 3510 ) N ;
    - fill_9_20 FILLER_ASAP7_75t_R + PLACED ( 5940 3510 ) N ;
    - fill_9_21 FILLER_ASAP7_75t_R + PLACED ( 5994 3510 ) N ;
    - fill_9_22 FILLER_ASAP7_75t_R + PLACED ( 6048 3510 ) N ;
    - fill_9_23 FILLER_ASAP7_75t_R + PLACED ( 6102 3510 ) N ;
    - fill_9_24 FILLER_ASAP7_75t_R + PLACED ( 6156 3510 ) N ;
    - fill_9_25 FILLER_ASAP7_75t_R + PLACED ( 6210 3510 ) N ;
    - fill_9_26 FILLER_ASAP7_75t_R + PLACED ( 6264 3510 ) N ;
    - fill_9_27 FILLER_ASAP7_75t_R + PLACED ( 6318 3510 ) N ;
    - fill_9_28 FILLER_ASAP7_75t_R + PLACED ( 6372 3510 ) N ;
    - fill_9_29 FILLER_ASAP7_75t_R + PLACED ( 6426 3510 ) N ;
END COMPONENTS
END DESIGN
