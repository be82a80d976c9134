# the core reset pin cut off, so the core domain is never reset
s/(core_rst_n)/(1'b1)/g
