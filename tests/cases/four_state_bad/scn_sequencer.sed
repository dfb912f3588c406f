# Drop the reset of gap_retune, the first assignment of 0 to it in the file
0,/gap_retune *<= 1'b0;/{/gap_retune *<= 1'b0;/d}
