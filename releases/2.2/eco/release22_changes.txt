# Release 2.2 changes on the release 2.1 layout
#
# The command fields clear on the delayed register reset, the clk side's field registers load on every toggle edge
# outside the clk reset, and the revision becomes 0x22, in spare cells alone. Nets are named as in the release 2.1
# netlist, whose DEF and GDS make release21 checks by their checksums first. A flop's QN pin carries the inverse of
# its state.
#
# spare cell            function  pins

# Delayed register reset of the command fields
# _012475_ is scan_mode inverted and _009547_ the QN of u_hclk_reset.stage[1], so the NAND is hclk_reset_delayed_n.
# It is made beside the synchronizer and carried 100 um to the field registers, where a spare buffer drives them.
spare_b0_nand2_3        nand2     A=_012475_ B=_009547_ Y=eco_fields_reset_far_n
spare_b2_buf_0          buf       A=eco_fields_reset_far_n Y=eco_fields_reset_n
spare_b2_inv_0          inv       A=eco_fields_reset_n Y=eco_fields_reset

# count: the write term and each bit's data term take the delayed reset, the load enable its inverse
# _058889_ is the write term, _058896_ the load enable, _058898_ to _058906_ bits 0 to 8, and _058907_ bit 9, which
# resets to 1.
move _058889_/B eco_fields_reset_n
move _058896_/B eco_fields_reset
move _058898_/A3 eco_fields_reset_n
move _058899_/A3 eco_fields_reset_n
move _058900_/A3 eco_fields_reset_n
move _058901_/A3 eco_fields_reset_n
move _058902_/A3 eco_fields_reset_n
move _058903_/A3 eco_fields_reset_n
move _058904_/A3 eco_fields_reset_n
move _058905_/A3 eco_fields_reset_n
move _058906_/A3 eco_fields_reset_n
move _058907_/C eco_fields_reset

# ratio: _067291_ is the load enable, bits 3 and 4 reset to 1 (_067299_, _067301_), the others take the delayed reset
# in their data term
move _067291_/B eco_fields_reset
move _067299_/C eco_fields_reset
move _067301_/C eco_fields_reset
move _067294_/A3 eco_fields_reset_n
move _067296_/A3 eco_fields_reset_n
move _067298_/A3 eco_fields_reset_n
move _067302_/A3 eco_fields_reset_n
move _067303_/A3 eco_fields_reset_n
move _067304_/A3 eco_fields_reset_n

# command: its load enable _031643_ is shared with request_toggle, which keeps hrst_n, so the two command bits get
# an enable of their own. _031642_ is command_request.
spare_b2_nor2_0         nor2      A=_031642_ B=eco_fields_reset Y=eco_command_load_n
spare_b2_inv_1          inv       A=eco_command_load_n Y=eco_command_load
move _067312_/A1 eco_command_load
move _067314_/A1 eco_command_load
move _067312_/B2 eco_command_load_n
move _067314_/B2 eco_command_load_n
move _067312_/A3 eco_fields_reset_n
move _067314_/A3 eco_fields_reset_n

# clk side: the field registers load on a toggle edge while the engine is idle, command_valid on a toggle edge with
# the bus reset released
# _056346_ gives the inverse of the field load enable. Its C term was _019503_, the clk reset or the bus reset, and
# becomes the clk reset or the engine not idle: _012477_ is clk_reset_n and _047433_ the engine's idle level. net1829
# is then the inverse of the field load enable, and command_valid takes the NOR of it and _019503_, which is
# toggle_edge with the bus reset released, since a command arrives only while the engine is idle.
spare_g44_nand2_0       nand2     A=_012477_ B=_047433_ Y=eco_fields_hold
move _056346_/C eco_fields_hold
spare_c4_nor2_2         nor2      A=net1829 B=_019503_ Y=eco_command_arrival
move u_command_crossing.command_valid$_DFF_P_/D eco_command_arrival

# Revision 0x12 to 0x22: bit 4 to 0, bit 5 to 1, each from the spare tie beside it
# The read mux gates of ID bits 12 and 13 take the spare ties, and the release 2.1 ties keep their nets unloaded.
spare_revision_4        tielo     L=eco_revision_bit4
move _067237_/B1 eco_revision_bit4
spare_revision_5        tiehi     H=eco_revision_bit5
move _067238_/A3 eco_revision_bit5
