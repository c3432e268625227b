# Word crossings' return to idle on spare cells
# Each crossing's held-word enable also rises while both sides are in reset and the settle count
# has reached 15. The request and force flag read the same enable, and both ignore it in reset.
# The placer's repair feeds hresetn itself, buffered, to the inverter _41470_, so the fabric reset is
# taken from _17076_, hresetn's own inverter.
ctrl_settled	nor2	A=net:_08435_	B=net:_33556_	Y=new:ctrl_settled
ctrl_return	and2	A=new:ctrl_settled	B=net:_17076_	Y=new:ctrl_return
ctrl_load	or2	A=net:_09837_	B=new:ctrl_return	Y=new:ctrl_load
ctrl_load_copy	or2	A=net:net2762	B=new:ctrl_return	Y=new:ctrl_load_copy
move	net:_09837_	new:ctrl_load
move	net:net2762	new:ctrl_load_copy
# The counter crossing's request logic already forms the new enable, inverted, on _33606_.
stat_load_n	buf	A=net:_33606_	Y=new:stat_load_n
move	pin:_42291_/A	new:stat_load_n
move	pin:rebuffer2588/A	new:stat_load_n
move	pin:rebuffer2589/A	new:stat_load_n
move	pin:rebuffer2596/A	new:stat_load_n
move	pin:rebuffer2597/A	new:stat_load_n
move	pin:rebuffer2598/A	new:stat_load_n
move	pin:rebuffer2599/A	new:stat_load_n
move	pin:rebuffer2600/A	new:stat_load_n
