# Release 1.3: the three fixes as spare gates wired into release 1.2's layout.
#
# spare CELL NET {PIN SOURCE ...} connects a spare cell's inputs and drives NET, a new net, from its
# output. A source is the net on a driver's pin (INSTANCE/PIN), a net made by an earlier spare, or
# high or low, the group's own tie nets. Inputs left out stay on the group's tie-low net.
# move INSTANCE/PIN NET takes one load onto a new net; move_loads INSTANCE/PIN NET takes every
# load of the driver's net that exists before the change.
# driver INSTANCE MASTER stops the stage if a cell that the plan names is not what it expects.

# EXPECTED DRIVERS
driver _087593_ AND2x2_ASAP7_75t_SL
driver _087592_ AND2x2_ASAP7_75t_L
driver _087588_ NAND2xp33_ASAP7_75t_R
driver _087590_ NAND2xp5_ASAP7_75t_SL
driver _087594_ NAND2xp5_ASAP7_75t_SL
driver _087595_ NAND2xp5_ASAP7_75t_SL
driver _087591_ NAND2xp5_ASAP7_75t_SL
driver _087589_ NAND2xp5_ASAP7_75t_SL
driver _116828_ NOR2xp67_ASAP7_75t_R
driver rebuffer13886 INVx2_ASAP7_75t_L
driver _089731_ OR2x2_ASAP7_75t_SL
driver _138419_ AOI21xp5_ASAP7_75t_SL
driver _138523_ AOI31xp33_ASAP7_75t_L
driver _089732_ INVxp33_ASAP7_75t_R
driver rebuffer18541 HB1xp67_ASAP7_75t_R
driver rebuffer18542 HB1xp67_ASAP7_75t_R
driver _094864_ NAND2xp33_ASAP7_75t_R
driver _098170_ INVxp33_ASAP7_75t_R
driver _109158_ OR2x2_ASAP7_75t_R
driver output20991 BUFx2_ASAP7_75t_R
driver output20992 BUFx2_ASAP7_75t_R
driver output21268 BUFx2_ASAP7_75t_R

# PROGRESS TIMEOUT
# The scoreboard's waiting flop takes NOR2(no chunk waits, reset or clear) on its D. The new D is
# that term ORed with "some record has a next-round slot and no reset or clear". Records 3 to 8
# have a NAND2 of their two next_state flop outputs (QN), high for a reserved slot, records 0 and
# 1 an AND2, high for none, and record 2 neither, so its two QN nets enter directly. A NOR2 is
# made from an AOI21, and a NAND2 from an OAI21, with the first two inputs joined, so that no input
# moves to a tie net; an AO22 with its B pair left tied low is an AND2.
spare spare_28_nor2 eco13_free_4_6 {A _087590_/Y B _087595_/Y}
spare spare_28_aoi21 eco13_free_7_8 {A1 _087589_/Y A2 _087589_/Y B _087591_/Y}
spare spare_28_mux2 eco13_free_4_8 {A1 eco13_free_4_6 A2 eco13_free_7_8}
spare spare_28_nand2 eco13_held_0_4_8 {A eco13_free_4_8 B _087593_/Y}
spare spare_28_inv eco13_free_0_4_8 {A eco13_held_0_4_8}
spare spare_28_oai21 eco13_held_2 {A1 {u_engine.scoreboard.next_state[2][0]$_DFF_P_/QN} A2 {u_engine.scoreboard.next_state[2][0]$_DFF_P_/QN} B {u_engine.scoreboard.next_state[2][1]$_DFF_P_/QN}}
spare spare_22_nor2 eco13_free_3_5 {A _087588_/Y B _087594_/Y}
spare spare_20_oai21 eco13_held_1_3_5 {A1 eco13_free_3_5 A2 eco13_free_3_5 B _087592_/Y}
spare spare_20_nor2 eco13_free_1_2_3_5 {A eco13_held_2 B eco13_held_1_3_5}
spare spare_20_nand2 eco13_next_held {A eco13_free_0_4_8 B eco13_free_1_2_3_5}
spare spare_20_aoi21 eco13_waiting_n {A1 eco13_next_held A2 rebuffer13886/Y B _116828_/Y}
spare spare_20_inv eco13_waiting {A eco13_waiting_n}
move {u_engine.scoreboard.waiting$_DFF_P_/D} eco13_waiting

# ERROR STATUS AFTER A STOP
# The parser's CRC, unexpected, truncation and lane flops take their D ANDed with "not stopped",
# the output of an OR2 of the busy and error flops' QN, so that an error detected after the stop
# never reaches ERR_CAUSE or the counters. The unexpected flop's D comes from an AOI31 whose B
# input has the most slack, so the stop is ORed into that input instead.
spare spare_23_nand2 eco13_crc_n {A _138419_/Y B _089731_/Y}
spare spare_23_inv eco13_crc {A eco13_crc_n}
move {u_engine.parser.err_crc$_DFF_P_/D} eco13_crc
spare spare_20_mux2 eco13_unexpected_clear {A1 _138523_/B A2 _138523_/B B1 _089732_/Y B2 _089732_/Y}
move _138523_/B eco13_unexpected_clear
spare spare_14_nand2 eco13_truncated_n {A rebuffer18541/Y B _089731_/Y}
spare spare_14_inv eco13_truncated {A eco13_truncated_n}
move {u_engine.parser.err_truncated$_DFF_P_/D} eco13_truncated
spare spare_14_oai21 eco13_lane_n {A1 rebuffer18542/Y A2 rebuffer18542/Y B _089731_/Y}
spare spare_14_inv2 eco13_lane {A eco13_lane_n}
move {u_engine.parser.err_lane$_DFF_P_/D} eco13_lane

# AHB OUTPUTS IN RESET
# Each output buffer takes its signal ANDed with the synchronized hclk reset (high out of reset).
# The response keeps error_second unmasked, so that a response begun before the reset ends with
# its second cycle.
spare spare_10_inv2 eco13_error_second {A {u_ahb_regs.error_second$_SDFF_PP0_/QN}}
spare spare_10_mux2 eco13_hresp {A1 _094864_/Y A2 _109158_/Y B1 eco13_error_second B2 eco13_error_second}
move output20992/A eco13_hresp
spare spare_10_inv eco13_error_first {A {u_ahb_regs.error_first$_SDFF_PP0_/QN}}
spare spare_10_nand2 eco13_hreadyout {A eco13_error_first B _109158_/Y}
move output20991/A eco13_hreadyout
spare spare_16_mux2 eco13_irq {A1 _098170_/Y A2 _109158_/Y}
move output21268/A eco13_irq

# REVISION
# Bit 0 leaves its tie-low cell for its tie-high cell: 0x0002 becomes 0x0003.
revision 0 high
