* A resistor inside a cell: the stack through it can't be judged

.SUBCKT NAND2xp5_ASAP7_75t_SL A B VDD VSS Y
MM0 Y A net1 VSS nmos_slvt w=54.0n l=20n nfin=2
R0 net1 net2 120
MM1 net2 B VSS VSS nmos_slvt w=54.0n l=20n nfin=2
MM2 Y A VDD VDD pmos_slvt w=54.0n l=20n nfin=2
MM3 Y B VDD VDD pmos_slvt w=54.0n l=20n nfin=2
.ENDS
