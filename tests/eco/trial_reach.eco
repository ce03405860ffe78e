# Change list that flow/eco_metal.tcl must refuse. It would invert bits 4 and 5 of ring_out_data while scan_en is
# high, with two XOR2 beside the ring output buffers at the east edge. Only one island lies within 40 um of them, so
# the second XOR2 is out of reach and the stage must stop, naming output546 and the distance.
spare flip4 XOR2x1 near output545
spare flip5 XOR2x1 near output546
connect flip4/A pin:output545/A
connect flip4/B pin:input456/Y
connect output545/A new:eco_ring_out_data_4
connect flip4/Y new:eco_ring_out_data_4
connect flip5/A pin:output546/A
connect flip5/B pin:input456/Y
connect output546/A new:eco_ring_out_data_5
connect flip5/Y new:eco_ring_out_data_5
