# Release 4.2 changes on the release 4.1 layout
#
# engine_was_in_reset takes engine_in_reset on every hclk edge, the bus reset included, and the revision becomes 0x42,
# in metal alone. Nets are named as in the release 4.1 netlist, whose DEF and GDS make release41 checks by their checksums first.
# A flop's QN pin carries the inverse of its state.

# Engine reset flag
# The flag's D was _031537_, the OR _067769_ of the bus reset term and engine_in_reset. _031466_ is that bus reset
# term, the inverse of hrst_n. _031536_ is the AND _067768_ of _012396_, which is scan_mode inverted, and _008643_,
# the QN of u_hclk_engine_reset.stage[1], so it is engine_in_reset. _031537_ keeps its other load, the inverter
# _067770_.
move u_ahb_registers.engine_was_in_reset$_SDFF_PP0_/D _031536_

# Revision 0x22 to 0x42: bit 5 to 0, bit 6 to 1, each from the spare tie beside it
# The read mux gates of ID bits 13 and 14 take the spare ties, and the release 4.1 ties keep their nets unloaded.
spare_revision_5        tielo     L=eco_revision_bit5
move _067738_/A3 eco_revision_bit5
spare_revision_6        tiehi     H=eco_revision_bit6
move _067739_/A3 eco_revision_bit6
