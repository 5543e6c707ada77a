# register audit failing case: the flip-flop of u_egress.tx_valid takes another name
s/ \\u_egress\.tx_valid  (/ \\u_egress.tx_valid_renamed  (/
