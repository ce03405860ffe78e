# Change list that flow/eco_metal.tcl must refuse. It would invert bits 3, 4, 6 and 7 of ring_out_data while scan_en
# is high, with four XOR2 beside the ring output buffers at the east edge. Only three islands lie within 40 um of
# those buffers, so the fourth XOR2 is out of reach and the stage must stop, naming output547 and the distance.
spare flip3 XOR2x1 near output543
spare flip4 XOR2x1 near output544
spare flip6 XOR2x1 near output546
spare flip7 XOR2x1 near output547
connect flip3/A pin:output543/A
connect flip3/B pin:input455/Y
connect output543/A new:eco_ring_out_data_3
connect flip3/Y new:eco_ring_out_data_3
connect flip4/A pin:output544/A
connect flip4/B pin:input455/Y
connect output544/A new:eco_ring_out_data_4
connect flip4/Y new:eco_ring_out_data_4
connect flip6/A pin:output546/A
connect flip6/B pin:input455/Y
connect output546/A new:eco_ring_out_data_6
connect flip6/Y new:eco_ring_out_data_6
connect flip7/A pin:output547/A
connect flip7/B pin:input455/Y
connect output547/A new:eco_ring_out_data_7
connect flip7/Y new:eco_ring_out_data_7
