# Interrupt test bit on spare cells
irq_test	flop_hclk	D=new:irq_test_next	QN=new:irq_test_n
irq_test_true	inv	A=new:irq_test_n	Y=new:irq_test
previous_next	and2	A=port:hresetn	B=new:irq_test	Y=new:previous_irq_test_next
previous_irq_test	flop_hclk	D=new:previous_irq_test_next	QN=new:previous_irq_test_n
write_data	and2	A=port:hresetn	B=port:hwdata[2]	Y=new:irq_test_write_data
write_mux	ao22	A1=net:_17081_	A2=new:irq_test_write_data	B1=net:_17080_	B2=new:previous_irq_test_next	Y=new:irq_test_next
irq_next	or2	A=register:u_regs.irq/D	B=new:irq_test_next	Y=new:irq_next
read_current	oai21	A1=net:_09850_	A2=new:irq_test_n	B=net:_09882_	Y=new:hrdata_2_current
read_previous	oai21	A1=net:_09861_	A2=new:previous_irq_test_n	B=pin:_33914_/Y	Y=new:hrdata_2
move	register:u_regs.irq/D	new:irq_next
move	pin:_33914_/A	new:hrdata_2_current
move	port:hrdata[2]	new:hrdata_2
