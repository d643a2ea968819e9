# Tie one flop's scan input low, which cuts its chain
/ \\u_apb\.answer_rdata\[28\]\$_SDFFE_PP0P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
