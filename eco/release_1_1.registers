u_regs.hs_rdata*
