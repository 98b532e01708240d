# Release 5.2 changes on the release 5.1 layout
#
# engine_was_in_reset takes the hclk copy of rst_n on every edge, the bus reset's included, and the revision becomes
# 0x52, in metal alone. Nets are named as in the release 5.1 netlist, whose DEF and GDS make release51 checks by their
# checksums first. A flop's QN pin carries the inverse of its state.
#
# The register's D is driven by _062875_, an inverter that drives nothing else, from the AND2 _062874_ of
# engine_reset_n (_020858_, the NAND _062873_ of scan_mode inverted and the QN of u_hclk_engine_reset.stage[1]) and
# the registers' own reset term (_020824_). Fed from the NAND, the inverter gives engine_in_reset alone. The AND2
# keeps its other loads.
move _062875_/A @_062873_/Y

# Revision 0x50 to 0x52: bit 1 to 1, from the spare tie beside it
# The read mux gate of ID bit 9 takes the spare tie, and the release 5.1 tie keeps its net unloaded.
spare_revision_1        tiehi     H=eco_revision_bit1
move _072105_/B1 eco_revision_bit1
