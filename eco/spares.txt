# Spares of release 1.6 that release 1.7 takes for the dropped-write flag, and their wiring
# A take line names a spare and the RTL signal whose logic it builds. A wire line moves one pin from its net to the
# named net. Nets named eco_* are new, the others are release 1.6's.

# Address decode (group x03_y0, beside the configuration decode)
take  spare_x03_y0_inv_0     u_decoder_config.unknown_write
take  spare_x03_y0_aoi21_0   u_decoder_config.unknown_write
wire  spare_x03_y0_inv_0     A    net28091
wire  spare_x03_y0_inv_0     Y    eco_address_bit2
wire  spare_x03_y0_aoi21_0   A1   _018370_
wire  spare_x03_y0_aoi21_0   A2   eco_address_bit2
wire  spare_x03_y0_aoi21_0   B    net26707
wire  spare_x03_y0_aoi21_0   Y    eco_known_address

# Flag register and its next state (group x03_y0)
take  spare_x03_y0_inv_1     u_ch_ingress.config_dropped
take  spare_x03_y0_nand2_0   u_ch_ingress.config_dropped
take  spare_x03_y0_oai21_0   u_ch_ingress.config_dropped
take  spare_x03_y0_xnor2_0   u_ch_ingress.config_dropped
take  spare_x03_y0_nor2_0    u_ch_ingress.config_dropped
take  spare_x03_y0_flop_0    u_ch_ingress.config_dropped
wire  spare_x03_y0_inv_1     A    eco_dropped_n
wire  spare_x03_y0_inv_1     Y    eco_dropped
wire  spare_x03_y0_nand2_0   A    eco_dropped
wire  spare_x03_y0_nand2_0   B    _011701_
wire  spare_x03_y0_nand2_0   Y    eco_dropped_kept_n
wire  spare_x03_y0_oai21_0   A1   _011666_
wire  spare_x03_y0_oai21_0   A2   eco_known_address
wire  spare_x03_y0_oai21_0   B    eco_dropped_kept_n
wire  spare_x03_y0_oai21_0   Y    eco_dropped_set
wire  spare_x03_y0_xnor2_0   A    eco_dropped_set
wire  spare_x03_y0_xnor2_0   Y    eco_dropped_set_n
wire  spare_x03_y0_nor2_0    A    net9196
wire  spare_x03_y0_nor2_0    B    eco_dropped_set_n
wire  spare_x03_y0_nor2_0    Y    eco_dropped_next
wire  spare_x03_y0_flop_0    D    eco_dropped_next
wire  spare_x03_y0_flop_0    CLK  clknet_leaf_0__014092_
wire  spare_x03_y0_flop_0    SE   net666
wire  spare_x03_y0_flop_0    SI   _011626_
wire  spare_x03_y0_flop_0    QN   eco_dropped_n
wire  u_ch_ingress.open_slot[0]$_DFF_P_  SI  eco_dropped_n

# Copy of the flag in each slot (groups x02_y0 and x03_y0)
take  spare_x02_y0_flop_0    u_slot_control.g_slot[0].dropped
take  spare_x02_y0_flop_1    u_slot_control.g_slot[1].dropped
take  spare_x03_y0_flop_1    u_slot_control.g_slot[2].dropped
wire  spare_x02_y0_flop_0    D    eco_dropped
wire  spare_x02_y0_flop_0    CLK  clknet_0__014080_
wire  spare_x02_y0_flop_0    SE   net752
wire  spare_x02_y0_flop_0    SI   _000492_
wire  spare_x02_y0_flop_0    QN   eco_slot0_dropped_n
wire  spare_x02_y0_flop_1    D    eco_dropped
wire  spare_x02_y0_flop_1    CLK  clknet_0__014081_
wire  spare_x02_y0_flop_1    SE   net752
wire  spare_x02_y0_flop_1    SI   eco_slot0_dropped_n
wire  spare_x02_y0_flop_1    QN   eco_slot1_dropped_n
wire  spare_x03_y0_flop_1    D    eco_dropped
wire  spare_x03_y0_flop_1    CLK  clknet_0__014082_
wire  spare_x03_y0_flop_1    SE   net666
wire  spare_x03_y0_flop_1    SI   eco_slot1_dropped_n
wire  spare_x03_y0_flop_1    QN   eco_slot2_dropped_n
wire  u_slot_control.g_slot[1].sequence_number[6]$_DFF_P_  SI  eco_slot2_dropped_n

# Status bit 53 into the drain queue (groups x02_y0 and x03_y0)
# The slot select and the flags meet in x02_y0, and the OR with the read data bit in x03_y0, beside the read data
# bit's gate, so that its weak driver sees no long wire. The AO22 takes each of its two terms on both pins of a pair,
# which needs no tie cell.
take  spare_x02_y0_oai22_0   u_drain_unit.entry_data[53]
take  spare_x02_y0_inv_0     u_drain_unit.entry_data[53]
take  spare_x02_y0_oai21_0   u_drain_unit.entry_data[53]
take  spare_x03_y0_mux2_0    u_drain_unit.entry_data[53]
wire  spare_x02_y0_oai22_0   A1   _025657_
wire  spare_x02_y0_oai22_0   A2   eco_slot0_dropped_n
wire  spare_x02_y0_oai22_0   B1   _025659_
wire  spare_x02_y0_oai22_0   B2   eco_slot1_dropped_n
wire  spare_x02_y0_oai22_0   Y    eco_status53_low
wire  spare_x02_y0_inv_0     A    eco_status53_low
wire  spare_x02_y0_inv_0     Y    eco_status53_low_n
wire  spare_x02_y0_oai21_0   A1   _026193_
wire  spare_x02_y0_oai21_0   A2   eco_slot2_dropped_n
wire  spare_x02_y0_oai21_0   B    eco_status53_low_n
wire  spare_x02_y0_oai21_0   Y    eco_status53
wire  spare_x03_y0_mux2_0    A1   _039094_
wire  spare_x03_y0_mux2_0    A2   _039094_
wire  spare_x03_y0_mux2_0    B1   eco_status53
wire  spare_x03_y0_mux2_0    B2   eco_status53
wire  spare_x03_y0_mux2_0    Y    eco_entry53
wire  rebuffer18674          A    eco_entry53
