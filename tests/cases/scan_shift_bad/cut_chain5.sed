# Cut chain 5 between its second and third flop
s/\.SCD(chain5_q\[1\])/.SCD(dfe_q[0])/
