# the BUSY and ABORTED mend on release 3.1's final DEF, written by hand from the cones that make eco-cones prints;
# instance, master, pin, net before, net after, purpose
spare_register_port_0_or2_0	OR2x2_ASAP7_75t_L	A	spare_register_port_0_low	_001978_	not (busy_prev and not done_seen): busy_prev's QN
spare_register_port_0_or2_0	OR2x2_ASAP7_75t_L	B	spare_register_port_0_low	_031171_	not (busy_prev and not done_seen): done_seen
spare_register_port_0_or2_0	OR2x2_ASAP7_75t_L	Y	-	eco_busy_abort_frame	not (busy_prev and not done_seen), spare or2
_100889_	NAND2x1_ASAP7_75t_L	A	_001978_	eco_busy_abort_frame	abort term: (busy_prev and not done_seen) or handshake busy, in place of busy_prev or handshake busy
spare_register_port_0_nand2_0	NAND2x1_ASAP7_75t_L	A	spare_register_port_0_low	_001979_	not (abort term and no core reset seen): core_reset_seen's QN
spare_register_port_0_nand2_0	NAND2x1_ASAP7_75t_L	B	spare_register_port_0_low	_046542_	not (abort term and no core reset seen): the abort term
spare_register_port_0_nand2_0	NAND2x1_ASAP7_75t_L	Y	-	eco_busy_abort_term	not (abort term and no core reset seen), spare nand2
spare_register_port_0_oa21_0	OA21x2_ASAP7_75t_L	A1	spare_register_port_0_low	_001977_	not BUSY: the core reset synchronizer's QN
spare_register_port_0_oa21_0	OA21x2_ASAP7_75t_L	A2	spare_register_port_0_low	eco_busy_abort_term	not BUSY: the abort term
spare_register_port_0_oa21_0	OA21x2_ASAP7_75t_L	B	spare_register_port_0_low	_031375_	not BUSY: not BUSY before the mend
spare_register_port_0_oa21_0	OA21x2_ASAP7_75t_L	Y	-	eco_busy_abort_idle	not BUSY, which is not (BUSY before the mend or abort), spare oa21
_101474_	NOR2x1_ASAP7_75t_L	B	_031375_	eco_busy_abort_idle	busy_prev's next state
_111019_	OA332x1_ASAP7_75t_L	B1	_031375_	eco_busy_abort_idle	STATUS bit 0 in the read data
