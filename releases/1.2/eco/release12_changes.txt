# Release 1.2 changes on the release 1.1 layout
#
# STATUS[5] large_rebuild, the engine idle level in step with the completion, and revision 0x12, in spare cells
# alone. Nets are named as in the release 1.1 netlist, whose DEF make base checks by its checksum first. A flop's
# QN pin carries the inverse of its state.
#
# spare cell            function  pins

# large_subtree: scheduler state in SAH to LEAF_RECORDS (8 to 13) and depth_limit above 4
spare_c5_nand2_0        nand2     A=@u_rebuild_scheduler.depth_limit[1]$_DFFE_PP_/QN B=@u_rebuild_scheduler.depth_limit[0]$_DFFE_PP_/QN Y=eco_depth_low_bits
spare_g36_nor2_0        nor2      A=@u_rebuild_scheduler.state[1]$_DFFE_PP_/QN B=@u_rebuild_scheduler.state[2]$_DFFE_PP_/QN Y=eco_state_complete
spare_g36_nor2_1        nor2      A=@u_rebuild_scheduler.state[3]$_DFFE_PP_/QN B=@u_rebuild_scheduler.depth_limit[2]$_DFFE_PP_/QN Y=eco_state_high_depth_high
spare_g36_nand2_0       nand2     A=eco_state_high_depth_high B=eco_depth_low_bits Y=eco_large_depth_n
spare_g36_ao22_0        ao22      A1=eco_large_depth_n A2=eco_large_depth_n B1=eco_state_complete B2=eco_state_complete Y=eco_large_subtree_n

# engine_control large_rebuild: cleared by reset or in IDLE, set by large_subtree
# _044539_ is the engine state other than IDLE (the OR3 ahead of u_engine_control.complete), and net2932 a leaf of
# the clk domain reset.
spare_g36_nand2_1       nand2     A=net2932 B=_044539_ Y=eco_flag_clear
spare_g36_aoi21_0       aoi21     A1=eco_large_rebuild_n A2=eco_large_subtree_n B=eco_flag_clear Y=eco_large_rebuild_next
spare_g36_flop_0        flop      D=eco_large_rebuild_next QN=eco_large_rebuild_n

# completion_crossing large_rebuild: taken on complete with the rest of the held bundle
# The flag's inverse crosses 75 um to the bundle through a spare buffer. net3557 is a leaf of the clk domain reset,
# _046606_ is complete, and _030660_ is reset released and no complete (the hold term of the bundle's flops).
spare_g45_buf_0         buf       A=eco_large_rebuild_n Y=eco_large_rebuild_far_n
spare_g44_nand2_0       nand2     A=net3557 B=_046606_ Y=eco_bundle_take_n
spare_g44_nor2_0        nor2      A=eco_large_rebuild_far_n B=eco_bundle_take_n Y=eco_bundle_take_large
spare_g44_inv_0         inv       A=eco_held_large_n Y=eco_held_large
spare_g44_ao22_0        ao22      A1=eco_bundle_take_large A2=eco_bundle_take_large B1=eco_held_large B2=_030660_ Y=eco_held_large_next
spare_g44_flop_0        flop      D=eco_held_large_next QN=eco_held_large_n

# ahb_registers large_rebuild: taken on completion_taken, cleared by hrst_n or the hclk copy of rst_n
# _030612_ is either reset asserted, _030615_ no completion taken, and _030616_ the hold term of tree_valid.
spare_b2_nor2_0         nor2      A=_030612_ B=_030615_ Y=eco_status_take
spare_b2_inv_0          inv       A=eco_status_large_n Y=eco_status_large
spare_b2_ao22_0         ao22      A1=eco_held_large A2=eco_status_take B1=eco_status_large B2=_030616_ Y=eco_status_large_next
spare_b2_flop_0         flop      D=eco_status_large_next QN=eco_status_large_n

# STATUS[5] in the read mux: net3506 selects STATUS, _030558_ is bit 5 of RATIO and COUNT
spare_b2_aoi21_0        aoi21     A1=net3506 A2=eco_status_large B=_030558_ Y=eco_read_bit5_n
spare_b2_inv_1          inv       A=eco_read_bit5_n Y=eco_read_bit5
move _065563_/A2 eco_read_bit5
move _065563_/A3 eco_read_bit5

# engine_control engine_idle: rises with the completion's toggle, one edge after the state enters IDLE
# _046091_ is the release 1.1 next idle level (state_next is IDLE and no reset), _044539_ the state other than IDLE.
spare_g36_inv_0         inv       A=_046091_ Y=eco_idle_next_n
spare_g35_nor2_0        nor2      A=eco_idle_next_n B=_044539_ Y=eco_idle_next
move u_engine_control.engine_idle$_DFF_P_/D eco_idle_next

# One more hclk stage after the idle synchronizer, ahead of idle_seen
# _045856_ is the synchronizer's output level, and _079210_ the gate in front of u_ahb_registers.idle_seen. The
# spare buffer pads hold: without it the stage's D came 9.7 ps after the FF hold edge, the block's worst.
spare_b2_buf_0          buf       A=_045856_ Y=eco_idle_level
spare_b2_flop_1         flop      D=eco_idle_level QN=eco_idle_late_n
spare_b2_inv_2          inv       A=eco_idle_late_n Y=eco_idle_late
move _079210_/C eco_idle_late

# Revision 0x11 to 0x12: bit 0 to 0, bit 1 to 1, each from the spare tie beside it
# The read mux gates of ID bits 8 and 9 take the spare ties, and the release 1.1 ties keep their nets unloaded.
spare_revision_0        tielo     L=eco_revision_bit0
move _065570_/B1 eco_revision_bit0
spare_revision_1        tiehi     H=eco_revision_bit1
move _065572_/A2 eco_revision_bit1
move _065572_/A3 eco_revision_bit1
