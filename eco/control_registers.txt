# Control registers that the reset ECO gives a reset, as the reset audit names them
u_xbar.diag_valid
