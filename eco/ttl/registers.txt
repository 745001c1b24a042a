u_parser.u_p3.g_lane[1].lane_q[42]*                # new, pr_nsh_hw0[13:8] (O, U and TTL bits 5:2 of byte N), unused and removed in release 1.2
u_parser.u_p3.g_lane[1].lane_q[43]*                # new, pr_nsh_hw0[13:8] (O, U and TTL bits 5:2 of byte N), unused and removed in release 1.2
u_parser.u_p3.g_lane[1].lane_q[44]*                # new, pr_nsh_hw0[13:8] (O, U and TTL bits 5:2 of byte N), unused and removed in release 1.2
u_parser.u_p3.g_lane[1].lane_q[45]*                # new, pr_nsh_hw0[13:8] (O, U and TTL bits 5:2 of byte N), unused and removed in release 1.2
u_parser.u_p3.g_lane[1].lane_q[46]*                # new, pr_nsh_hw0[13:8] (O, U and TTL bits 5:2 of byte N), unused and removed in release 1.2
u_parser.u_p3.g_lane[1].lane_q[47]*                # new, pr_nsh_hw0[13:8] (O, U and TTL bits 5:2 of byte N), unused and removed in release 1.2
u_edit_control.u_header_p4.g_lane[1].lane_q[41]*   # new, header ttl_high[0], top lane of the header
u_edit_control.u_header_p4.g_lane[1].lane_q[42]*   # new, header ttl_high[1], top lane of the header
u_edit_control.u_header_p4.g_lane[1].lane_q[43]*   # new, header ttl_high[2], top lane of the header
u_edit_control.u_header_p4.g_lane[1].lane_q[44]*   # new, header ttl_high[3], top lane of the header
u_edit_control.u_header_p4.g_lane[1].lane_q[45]*   # new, header nsh_flags[0], top lane of the header
u_edit_control.u_header_p4.g_lane[1].lane_q[46]*   # new, header nsh_flags[1], top lane of the header
u_edit_control.u_header_p4.g_lane[1].lane_q[47]*   # new, header ttl_one, top lane of the header
u_edit_control.u_header_p6.g_lane[1].lane_q[41]*   # new, header ttl_high[0], top lane of the header
u_edit_control.u_header_p6.g_lane[1].lane_q[42]*   # new, header ttl_high[1], top lane of the header
u_edit_control.u_header_p6.g_lane[1].lane_q[43]*   # new, header ttl_high[2], top lane of the header
u_edit_control.u_header_p6.g_lane[1].lane_q[44]*   # new, header ttl_high[3], top lane of the header
u_edit_control.u_header_p6.g_lane[1].lane_q[45]*   # new, header nsh_flags[0], top lane of the header
u_edit_control.u_header_p6.g_lane[1].lane_q[46]*   # new, header nsh_flags[1], top lane of the header
u_edit_control.u_header_p6.g_lane[1].lane_q[47]*   # new, header ttl_one, top lane of the header
u_edit_control.u_plan_p8.g_lane[4].lane_q[12]*     # new, plan ttl_high[0], top lane of the plan
u_edit_control.u_plan_p8.g_lane[4].lane_q[13]*     # new, plan ttl_high[1], top lane of the plan
u_edit_control.u_plan_p8.g_lane[4].lane_q[14]*     # new, plan ttl_high[2], top lane of the plan
u_edit_control.u_plan_p8.g_lane[4].lane_q[15]*     # new, plan ttl_high[3], top lane of the plan
u_edit_control.u_plan_p8.g_lane[4].lane_q[16]*     # new, plan nsh_flags[0], top lane of the plan
u_edit_control.u_plan_p8.g_lane[4].lane_q[17]*     # new, plan nsh_flags[1], top lane of the plan
u_edit_control.u_outcome_p9.g_lane[3].lane_q[47]*  # new, outcome ttl_high[0], top lane of the outcome
u_edit_control.u_outcome_p9.g_lane[3].lane_q[48]*  # new, outcome ttl_high[1], top lane of the outcome
u_edit_control.u_outcome_p9.g_lane[3].lane_q[49]*  # new, outcome ttl_high[2], top lane of the outcome
u_edit_control.u_outcome_p9.g_lane[3].lane_q[50]*  # new, outcome ttl_high[3], top lane of the outcome
u_edit_control.u_outcome_p9.g_lane[3].lane_q[51]*  # new, outcome nsh_flags[0], top lane of the outcome
u_edit_control.u_outcome_p9.g_lane[3].lane_q[52]*  # new, outcome nsh_flags[1], top lane of the outcome
u_edit_control.u_header_p4.g_lane[0].lane_q[0]*    # changed, csum_term[0] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[1]*    # changed, csum_term[1] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[2]*    # changed, csum_term[2] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[3]*    # changed, csum_term[3] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[4]*    # changed, csum_term[4] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[5]*    # changed, csum_term[5] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[6]*    # changed, csum_term[6] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[7]*    # changed, csum_term[7] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[8]*    # changed, csum_term[8] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[9]*    # changed, csum_term[9] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[10]*   # changed, csum_term[10] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[11]*   # changed, csum_term[11] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[12]*   # changed, csum_term[12] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[13]*   # changed, csum_term[13] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[14]*   # changed, csum_term[14] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[15]*   # changed, csum_term[15] takes the TTL step with the SI step
u_edit_control.u_header_p4.g_lane[0].lane_q[16]*   # changed, l4_field[0] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[17]*   # changed, l4_field[1] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[18]*   # changed, l4_field[2] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[19]*   # changed, l4_field[3] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[20]*   # changed, l4_field[4] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[21]*   # changed, l4_field[5] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[22]*   # changed, l4_field[6] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[23]*   # changed, l4_field[7] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[24]*   # changed, l4_field[8] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[25]*   # changed, l4_field[9] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[26]*   # changed, l4_field[10] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[27]*   # changed, l4_field[11] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[28]*   # changed, l4_field[12] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[29]*   # changed, l4_field[13] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[30]*   # changed, l4_field[14] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[0].lane_q[31]*   # changed, l4_field[15] takes the TTL step in the GRE checksum
u_edit_control.u_header_p4.g_lane[1].lane_q[16]*   # changed, nsh_length_byte[6] carries the decremented TTL bit 0
u_edit_control.u_header_p4.g_lane[1].lane_q[17]*   # changed, nsh_length_byte[7] carries the decremented TTL bit 1
u_edit_control.u_plan_p8.g_lane[3].lane_q[59]*     # changed, exc255 also set by TTL 1
u_edit_control.u_edit_p10.g_lane[17].lane_q[24]*   # changed, overlay data byte 14 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[17].lane_q[25]*   # changed, overlay data byte 14 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[17].lane_q[26]*   # changed, overlay data byte 14 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[17].lane_q[27]*   # changed, overlay data byte 14 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[17].lane_q[28]*   # changed, overlay data byte 14 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[17].lane_q[29]*   # changed, overlay data byte 14 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[43]*   # changed, overlay mask byte 14, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[16].lane_q[56]*   # changed, overlay data byte 18 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[57]*   # changed, overlay data byte 18 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[58]*   # changed, overlay data byte 18 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[59]*   # changed, overlay data byte 18 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[60]*   # changed, overlay data byte 18 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[61]*   # changed, overlay data byte 18 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[39]*   # changed, overlay mask byte 18, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[16].lane_q[24]*   # changed, overlay data byte 22 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[25]*   # changed, overlay data byte 22 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[26]*   # changed, overlay data byte 22 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[27]*   # changed, overlay data byte 22 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[28]*   # changed, overlay data byte 22 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[16].lane_q[29]*   # changed, overlay data byte 22 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[35]*   # changed, overlay mask byte 22, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[15].lane_q[56]*   # changed, overlay data byte 26 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[57]*   # changed, overlay data byte 26 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[58]*   # changed, overlay data byte 26 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[59]*   # changed, overlay data byte 26 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[60]*   # changed, overlay data byte 26 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[61]*   # changed, overlay data byte 26 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[31]*   # changed, overlay mask byte 26, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[15].lane_q[24]*   # changed, overlay data byte 30 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[25]*   # changed, overlay data byte 30 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[26]*   # changed, overlay data byte 30 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[27]*   # changed, overlay data byte 30 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[28]*   # changed, overlay data byte 30 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[15].lane_q[29]*   # changed, overlay data byte 30 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[27]*   # changed, overlay mask byte 30, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[14].lane_q[56]*   # changed, overlay data byte 34 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[57]*   # changed, overlay data byte 34 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[58]*   # changed, overlay data byte 34 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[59]*   # changed, overlay data byte 34 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[60]*   # changed, overlay data byte 34 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[61]*   # changed, overlay data byte 34 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[23]*   # changed, overlay mask byte 34, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[14].lane_q[24]*   # changed, overlay data byte 38 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[25]*   # changed, overlay data byte 38 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[26]*   # changed, overlay data byte 38 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[27]*   # changed, overlay data byte 38 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[28]*   # changed, overlay data byte 38 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[14].lane_q[29]*   # changed, overlay data byte 38 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[19]*   # changed, overlay mask byte 38, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[13].lane_q[56]*   # changed, overlay data byte 42 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[57]*   # changed, overlay data byte 42 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[58]*   # changed, overlay data byte 42 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[59]*   # changed, overlay data byte 42 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[60]*   # changed, overlay data byte 42 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[61]*   # changed, overlay data byte 42 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[15]*   # changed, overlay mask byte 42, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[13].lane_q[24]*   # changed, overlay data byte 46 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[25]*   # changed, overlay data byte 46 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[26]*   # changed, overlay data byte 46 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[27]*   # changed, overlay data byte 46 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[28]*   # changed, overlay data byte 46 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[13].lane_q[29]*   # changed, overlay data byte 46 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[11]*   # changed, overlay mask byte 46, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[12].lane_q[56]*   # changed, overlay data byte 50 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[57]*   # changed, overlay data byte 50 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[58]*   # changed, overlay data byte 50 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[59]*   # changed, overlay data byte 50 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[60]*   # changed, overlay data byte 50 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[61]*   # changed, overlay data byte 50 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[7]*    # changed, overlay mask byte 50, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[12].lane_q[24]*   # changed, overlay data byte 54 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[25]*   # changed, overlay data byte 54 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[26]*   # changed, overlay data byte 54 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[27]*   # changed, overlay data byte 54 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[28]*   # changed, overlay data byte 54 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[12].lane_q[29]*   # changed, overlay data byte 54 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[19].lane_q[3]*    # changed, overlay mask byte 54, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[11].lane_q[56]*   # changed, overlay data byte 58 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[57]*   # changed, overlay data byte 58 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[58]*   # changed, overlay data byte 58 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[59]*   # changed, overlay data byte 58 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[60]*   # changed, overlay data byte 58 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[61]*   # changed, overlay data byte 58 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[63]*   # changed, overlay mask byte 58, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[11].lane_q[24]*   # changed, overlay data byte 62 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[25]*   # changed, overlay data byte 62 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[26]*   # changed, overlay data byte 62 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[27]*   # changed, overlay data byte 62 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[28]*   # changed, overlay data byte 62 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[11].lane_q[29]*   # changed, overlay data byte 62 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[59]*   # changed, overlay mask byte 62, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[10].lane_q[56]*   # changed, overlay data byte 66 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[57]*   # changed, overlay data byte 66 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[58]*   # changed, overlay data byte 66 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[59]*   # changed, overlay data byte 66 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[60]*   # changed, overlay data byte 66 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[61]*   # changed, overlay data byte 66 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[55]*   # changed, overlay mask byte 66, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[10].lane_q[24]*   # changed, overlay data byte 70 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[25]*   # changed, overlay data byte 70 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[26]*   # changed, overlay data byte 70 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[27]*   # changed, overlay data byte 70 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[28]*   # changed, overlay data byte 70 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[10].lane_q[29]*   # changed, overlay data byte 70 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[51]*   # changed, overlay mask byte 70, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[9].lane_q[56]*    # changed, overlay data byte 74 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[57]*    # changed, overlay data byte 74 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[58]*    # changed, overlay data byte 74 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[59]*    # changed, overlay data byte 74 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[60]*    # changed, overlay data byte 74 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[61]*    # changed, overlay data byte 74 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[47]*   # changed, overlay mask byte 74, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[9].lane_q[24]*    # changed, overlay data byte 78 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[25]*    # changed, overlay data byte 78 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[26]*    # changed, overlay data byte 78 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[27]*    # changed, overlay data byte 78 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[28]*    # changed, overlay data byte 78 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[9].lane_q[29]*    # changed, overlay data byte 78 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[43]*   # changed, overlay mask byte 78, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[8].lane_q[56]*    # changed, overlay data byte 82 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[57]*    # changed, overlay data byte 82 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[58]*    # changed, overlay data byte 82 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[59]*    # changed, overlay data byte 82 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[60]*    # changed, overlay data byte 82 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[61]*    # changed, overlay data byte 82 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[39]*   # changed, overlay mask byte 82, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[8].lane_q[24]*    # changed, overlay data byte 86 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[25]*    # changed, overlay data byte 86 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[26]*    # changed, overlay data byte 86 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[27]*    # changed, overlay data byte 86 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[28]*    # changed, overlay data byte 86 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[8].lane_q[29]*    # changed, overlay data byte 86 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[35]*   # changed, overlay mask byte 86, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[7].lane_q[56]*    # changed, overlay data byte 90 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[57]*    # changed, overlay data byte 90 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[58]*    # changed, overlay data byte 90 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[59]*    # changed, overlay data byte 90 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[60]*    # changed, overlay data byte 90 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[61]*    # changed, overlay data byte 90 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[31]*   # changed, overlay mask byte 90, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[7].lane_q[24]*    # changed, overlay data byte 94 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[25]*    # changed, overlay data byte 94 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[26]*    # changed, overlay data byte 94 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[27]*    # changed, overlay data byte 94 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[28]*    # changed, overlay data byte 94 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[7].lane_q[29]*    # changed, overlay data byte 94 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[27]*   # changed, overlay mask byte 94, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[6].lane_q[56]*    # changed, overlay data byte 98 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[57]*    # changed, overlay data byte 98 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[58]*    # changed, overlay data byte 98 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[59]*    # changed, overlay data byte 98 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[60]*    # changed, overlay data byte 98 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[61]*    # changed, overlay data byte 98 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[23]*   # changed, overlay mask byte 98, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[6].lane_q[24]*    # changed, overlay data byte 102 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[25]*    # changed, overlay data byte 102 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[26]*    # changed, overlay data byte 102 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[27]*    # changed, overlay data byte 102 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[28]*    # changed, overlay data byte 102 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[6].lane_q[29]*    # changed, overlay data byte 102 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[19]*   # changed, overlay mask byte 102, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[5].lane_q[56]*    # changed, overlay data byte 106 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[57]*    # changed, overlay data byte 106 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[58]*    # changed, overlay data byte 106 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[59]*    # changed, overlay data byte 106 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[60]*    # changed, overlay data byte 106 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[61]*    # changed, overlay data byte 106 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[15]*   # changed, overlay mask byte 106, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[5].lane_q[24]*    # changed, overlay data byte 110 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[25]*    # changed, overlay data byte 110 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[26]*    # changed, overlay data byte 110 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[27]*    # changed, overlay data byte 110 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[28]*    # changed, overlay data byte 110 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[5].lane_q[29]*    # changed, overlay data byte 110 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[11]*   # changed, overlay mask byte 110, byte N written on forwarded packets
u_edit_control.u_edit_p10.g_lane[4].lane_q[56]*    # changed, overlay data byte 114 bit 0, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[4].lane_q[57]*    # changed, overlay data byte 114 bit 1, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[4].lane_q[58]*    # changed, overlay data byte 114 bit 2, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[4].lane_q[59]*    # changed, overlay data byte 114 bit 3, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[4].lane_q[60]*    # changed, overlay data byte 114 bit 4, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[4].lane_q[61]*    # changed, overlay data byte 114 bit 5, byte N written with the new TTL
u_edit_control.u_edit_p10.g_lane[18].lane_q[7]*    # changed, overlay mask byte 114, byte N written on forwarded packets
u_rewrite.u_stage1.g_lane[7].lane_q[40]*           # changed, rewrite stage-1 data of byte 14, which reads the overlay of byte N at offset 14 that release 1.2 never wrote
u_rewrite.u_stage1.g_lane[7].lane_q[41]*           # changed, rewrite stage-1 data of byte 14, which reads the overlay of byte N at offset 14 that release 1.2 never wrote
u_rewrite.u_stage1.g_lane[7].lane_q[42]*           # changed, rewrite stage-1 data of byte 14, which reads the overlay of byte N at offset 14 that release 1.2 never wrote
u_rewrite.u_stage1.g_lane[7].lane_q[43]*           # changed, rewrite stage-1 data of byte 14, which reads the overlay of byte N at offset 14 that release 1.2 never wrote
u_rewrite.u_stage1.g_lane[7].lane_q[44]*           # changed, rewrite stage-1 data of byte 14, which reads the overlay of byte N at offset 14 that release 1.2 never wrote
u_rewrite.u_stage1.g_lane[7].lane_q[45]*           # changed, rewrite stage-1 data of byte 14, which reads the overlay of byte N at offset 14 that release 1.2 never wrote
u_rewrite.u_stage1.g_lane[7].lane_q[47]*           # changed, rewrite stage-1 data of byte 14, which reads the overlay of byte N at offset 14 that release 1.2 never wrote
u_edit_control.u_edit_p10.g_lane[17].lane_q[31]*   # renamed by synthesis ($_DFF_P_ to $_SDFF_PP1_), next state unchanged; overlay byte 14 bit 7 beside the byte N bits
