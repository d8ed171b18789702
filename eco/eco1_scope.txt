# registers whose next state the change alters; their data pins must differ
register u_accept_reduce.g_entry[0].stored[16]$_DFF_P_
register u_accept_reduce.g_entry[0].stored[17]$_DFF_P_
register u_accept_reduce.g_entry[0].stored[18]$_DFF_P_
register u_accept_reduce.g_entry[0].stored[19]$_DFF_P_
register u_accept_reduce.g_entry[0].stored[20]$_DFF_P_
register u_accept_reduce.g_entry[0].stored[21]$_DFF_P_
register u_accept_reduce.g_entry[0].stored[22]$_DFF_P_
register u_accept_reduce.g_entry[0].stored[23]$_DFF_P_
register u_accept_reduce.g_entry[1].stored[16]$_DFF_P_
register u_accept_reduce.g_entry[1].stored[17]$_DFF_P_
register u_accept_reduce.g_entry[1].stored[18]$_DFF_P_
register u_accept_reduce.g_entry[1].stored[19]$_DFF_P_
register u_accept_reduce.g_entry[1].stored[20]$_DFF_P_
register u_accept_reduce.g_entry[1].stored[21]$_DFF_P_
register u_accept_reduce.g_entry[1].stored[22]$_DFF_P_
register u_accept_reduce.g_entry[1].stored[23]$_DFF_P_
register u_accept_reduce.g_entry[2].stored[16]$_DFF_P_
register u_accept_reduce.g_entry[2].stored[17]$_DFF_P_
register u_accept_reduce.g_entry[2].stored[18]$_DFF_P_
register u_accept_reduce.g_entry[2].stored[19]$_DFF_P_
register u_accept_reduce.g_entry[2].stored[20]$_DFF_P_
register u_accept_reduce.g_entry[2].stored[21]$_DFF_P_
register u_accept_reduce.g_entry[2].stored[22]$_DFF_P_
register u_accept_reduce.g_entry[2].stored[23]$_DFF_P_
register u_accept_reduce.g_entry[3].stored[16]$_DFF_P_
register u_accept_reduce.g_entry[3].stored[17]$_DFF_P_
register u_accept_reduce.g_entry[3].stored[18]$_DFF_P_
register u_accept_reduce.g_entry[3].stored[19]$_DFF_P_
register u_accept_reduce.g_entry[3].stored[20]$_DFF_P_
register u_accept_reduce.g_entry[3].stored[21]$_DFF_P_
register u_accept_reduce.g_entry[3].stored[22]$_DFF_P_
register u_accept_reduce.g_entry[3].stored[23]$_DFF_P_
register u_accept_reduce.g_entry[4].stored[16]$_DFF_P_
register u_accept_reduce.g_entry[4].stored[17]$_DFF_P_
register u_accept_reduce.g_entry[4].stored[18]$_DFF_P_
register u_accept_reduce.g_entry[4].stored[19]$_DFF_P_
register u_accept_reduce.g_entry[4].stored[20]$_DFF_P_
register u_accept_reduce.g_entry[4].stored[21]$_DFF_P_
register u_accept_reduce.g_entry[4].stored[22]$_DFF_P_
register u_accept_reduce.g_entry[4].stored[23]$_DFF_P_
register u_accept_reduce.g_entry[5].stored[16]$_DFF_P_
register u_accept_reduce.g_entry[5].stored[17]$_DFF_P_
register u_accept_reduce.g_entry[5].stored[18]$_DFF_P_
register u_accept_reduce.g_entry[5].stored[19]$_DFF_P_
register u_accept_reduce.g_entry[5].stored[20]$_DFF_P_
register u_accept_reduce.g_entry[5].stored[21]$_DFF_P_
register u_accept_reduce.g_entry[5].stored[22]$_DFF_P_
register u_accept_reduce.g_entry[5].stored[23]$_DFF_P_
register u_accept_reduce.g_entry[6].stored[16]$_DFF_P_
register u_accept_reduce.g_entry[6].stored[17]$_DFF_P_
register u_accept_reduce.g_entry[6].stored[18]$_DFF_P_
register u_accept_reduce.g_entry[6].stored[19]$_DFF_P_
register u_accept_reduce.g_entry[6].stored[20]$_DFF_P_
register u_accept_reduce.g_entry[6].stored[21]$_DFF_P_
register u_accept_reduce.g_entry[6].stored[22]$_DFF_P_
register u_accept_reduce.g_entry[6].stored[23]$_DFF_P_
register u_accept_reduce.g_entry[7].stored[16]$_DFF_P_
register u_accept_reduce.g_entry[7].stored[17]$_DFF_P_
register u_accept_reduce.g_entry[7].stored[18]$_DFF_P_
register u_accept_reduce.g_entry[7].stored[19]$_DFF_P_
register u_accept_reduce.g_entry[7].stored[20]$_DFF_P_
register u_accept_reduce.g_entry[7].stored[21]$_DFF_P_
register u_accept_reduce.g_entry[7].stored[22]$_DFF_P_
register u_accept_reduce.g_entry[7].stored[23]$_DFF_P_
register u_accept_reduce.reduce_lowest[0]$_DFF_P_
register u_accept_reduce.reduce_lowest[1]$_DFF_P_
register u_accept_reduce.reduce_lowest[2]$_DFF_P_
register u_accept_reduce.reduce_lowest[3]$_DFF_P_
register u_accept_reduce.reduce_lowest[4]$_DFF_P_
register u_accept_reduce.reduce_lowest[5]$_DFF_P_
register u_accept_reduce.reduce_lowest[6]$_DFF_P_
register u_accept_reduce.reduce_lowest[7]$_DFF_P_
register u_accept_reduce.reduce_lowest[8]$_DFF_P_
register u_accept_reduce.reduce_lowest[9]$_DFF_P_
register u_accept_reduce.reduce_lowest[10]$_DFF_P_
register u_accept_reduce.reduce_lowest[11]$_DFF_P_
register u_accept_reduce.reduce_lowest[12]$_DFF_P_
register u_accept_reduce.reduce_lowest[13]$_DFF_P_
register u_accept_reduce.reduce_lowest[14]$_DFF_P_
register u_accept_reduce.reduce_lowest[15]$_DFF_P_
register u_accept_reduce.reduce_lowest[16]$_DFF_P_
register u_accept_reduce.reduce_lowest[17]$_DFF_P_
register u_accept_reduce.reduce_lowest[18]$_DFF_P_
register u_accept_reduce.reduce_lowest[19]$_DFF_P_
register u_accept_reduce.reduce_lowest[20]$_DFF_P_
register u_accept_reduce.reduce_lowest[21]$_DFF_P_
register u_accept_reduce.reduce_lowest[22]$_DFF_P_
register u_accept_reduce.reduce_lowest[23]$_DFF_P_
register u_accept_reduce.reduce_lowest[24]$_DFF_P_
register u_accept_reduce.reduce_lowest[25]$_DFF_P_
register u_accept_reduce.reduce_lowest[26]$_DFF_P_
register u_accept_reduce.reduce_lowest[27]$_DFF_P_
register u_accept_reduce.reduce_lowest[28]$_DFF_P_
register u_accept_reduce.reduce_lowest[29]$_DFF_P_
register u_accept_reduce.reduce_lowest[30]$_DFF_P_
register u_accept_reduce.reduce_lowest[31]$_DFF_P_
register u_accept_reduce.reduce_lowest[32]$_DFF_P_
register u_accept_reduce.reduce_lowest[33]$_DFF_P_
register u_accept_reduce.reduce_lowest[34]$_DFF_P_
register u_accept_reduce.reduce_lowest[35]$_DFF_P_
register u_accept_reduce.reduce_lowest[36]$_DFF_P_
register u_accept_reduce.reduce_lowest[37]$_DFF_P_
register u_accept_reduce.reduce_lowest[38]$_DFF_P_
register u_accept_reduce.reduce_lowest[39]$_DFF_P_
register u_accept_reduce.reduce_lowest[40]$_DFF_P_
register u_accept_reduce.reduce_lowest[41]$_DFF_P_
register u_accept_reduce.reduce_lowest[42]$_DFF_P_
register u_accept_reduce.reduce_lowest[43]$_DFF_P_
register u_accept_reduce.reduce_lowest[44]$_DFF_P_
register u_accept_reduce.reduce_lowest[45]$_DFF_P_
register u_accept_reduce.reduce_lowest[46]$_DFF_P_
register u_accept_reduce.reduce_lowest[47]$_DFF_P_
register u_accept_reduce.reduce_lowest[48]$_DFF_P_
register u_accept_reduce.reduce_lowest[49]$_DFF_P_
register u_accept_reduce.reduce_lowest[50]$_DFF_P_
register u_accept_reduce.reduce_lowest[51]$_DFF_P_
register u_accept_reduce.reduce_lowest[52]$_DFF_P_
register u_accept_reduce.reduce_lowest[53]$_DFF_P_
register u_accept_reduce.reduce_lowest[54]$_DFF_P_
register u_accept_reduce.reduce_lowest[55]$_DFF_P_
register u_accept_reduce.reduce_lowest[56]$_DFF_P_
register u_accept_reduce.reduce_lowest[57]$_DFF_P_
register u_accept_reduce.reduce_lowest[58]$_DFF_P_
register u_accept_reduce.reduce_lowest[59]$_DFF_P_
register u_accept_reduce.reduce_lowest[60]$_DFF_P_
register u_accept_reduce.reduce_lowest[61]$_DFF_P_
register u_accept_reduce.reduce_lowest[62]$_DFF_P_
register u_accept_reduce.reduce_lowest[63]$_DFF_P_
register u_accept_reduce.res_data[16]$_DFF_P_
register u_accept_reduce.res_data[17]$_DFF_P_
register u_accept_reduce.res_data[18]$_DFF_P_
register u_accept_reduce.res_data[19]$_DFF_P_
register u_accept_reduce.res_data[20]$_DFF_P_
register u_accept_reduce.res_data[21]$_DFF_P_
register u_accept_reduce.res_data[22]$_DFF_P_
register u_accept_reduce.res_data[23]$_DFF_P_
# output ports that those registers drive; these are read from the registers through
# the same cells as before, so their own compare points must stay equal
port res_data[16]
port res_data[17]
port res_data[18]
port res_data[19]
port res_data[20]
port res_data[21]
port res_data[22]
port res_data[23]
