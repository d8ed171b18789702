source $::env(CLOCK_BALANCE_TCL)
