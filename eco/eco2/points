# status read data with the flag in bit 5
register u_core_regs.reg_rdata[5]

# the histogram's clips and the status write enable
boundary u_histogram.g_bank[*].clipped[*]
boundary u_core_regs.status_write
