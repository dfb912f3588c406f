# The first nand2 of fic_perf_counter u_bits becomes a nor2, which has the same pins.
# The hold space marks that the change is made.
/^module \\fic_perf_counter\$updraft_bgs\.u_fic\.u_perf\.u_bits /,/^endmodule/ {
  /sky130_fd_sc_hd__nand2_1 /{
    x
    /./{
      x
      b
    }
    s/^/changed/
    x
    s/sky130_fd_sc_hd__nand2_1 /sky130_fd_sc_hd__nor2_1 /
  }
}
