# Deliberate fault: the APB read mux leaves every bit that a register does not drive unknown in place of zero.
# In two states those bits settle to zero and the traces stay equal; in four states they reach apb_prdata.
s/^    read_value = '0;$/    read_value = 'x;/
