# ============================================================================
# rte_channel.tcl
# Floorplan generated from the signed-off base database by scripts/freeze_floorplan.tcl
# ============================================================================

# Coordinates are in database units. make freeze writes this file again from
# the level's final database, so edits by hand are lost.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set frozen_dbu  1000
set frozen_site asap7sc7p5t
set frozen_die  {0 0 126576 69120}
set frozen_core {1080 1080 125496 68040}

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

# Instance, master, lower-left corner, orientation
set frozen_macros {
  {u_pattern.u_macro  fakeram7_256x34  116566  26016  R0}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port, layer, rectangle, edge
set frozen_pins {
  {core_clk          M4       0   1392      96   1416  west}
  {rst_n             M4       0   1728      96   1752  west}
  {tap_valid         M4       0   2112      96   2136  west}
  {scene_commit      M4       0   2448      96   2472  west}
  {tap_phase[0]      M4       0   2784      96   2808  west}
  {tap_phase[1]      M4       0   3120      96   3144  west}
  {tap_phase[2]      M4       0   3456      96   3480  west}
  {tap_phase[3]      M4       0   3792      96   3816  west}
  {tap_phase[4]      M4       0   4128      96   4152  west}
  {tap_phase[5]      M4       0   4464      96   4488  west}
  {tap_phase[6]      M4       0   4800      96   4824  west}
  {tap_phase[7]      M4       0   5136      96   5160  west}
  {tap_phase[8]      M4       0   5472      96   5496  west}
  {tap_phase[9]      M4       0   5808      96   5832  west}
  {tap_phase[10]     M4       0   6144      96   6168  west}
  {tap_phase[11]     M4       0   6528      96   6552  west}
  {tap_phase[12]     M4       0   6864      96   6888  west}
  {tap_phase[13]     M4       0   7200      96   7224  west}
  {tap_phase[14]     M4       0   7536      96   7560  west}
  {tap_phase[15]     M4       0   7872      96   7896  west}
  {tap_phase[16]     M4       0   8208      96   8232  west}
  {tap_phase[17]     M4       0   8544      96   8568  west}
  {tap_phase[18]     M4       0   8880      96   8904  west}
  {tap_phase[19]     M4       0   9216      96   9240  west}
  {tap_phase[20]     M4       0   9552      96   9576  west}
  {tap_phase[21]     M4       0   9888      96   9912  west}
  {tap_phase[22]     M4       0  10224      96  10248  west}
  {tap_phase[23]     M4       0  10608      96  10632  west}
  {tap_phase[24]     M4       0  10944      96  10968  west}
  {tap_phase[25]     M4       0  11280      96  11304  west}
  {tap_phase[26]     M4       0  11616      96  11640  west}
  {tap_phase[27]     M4       0  11952      96  11976  west}
  {tap_phase[28]     M4       0  12288      96  12312  west}
  {tap_phase[29]     M4       0  12624      96  12648  west}
  {tap_phase[30]     M4       0  12960      96  12984  west}
  {tap_phase[31]     M4       0  13296      96  13320  west}
  {tap_phase[32]     M4       0  13632      96  13656  west}
  {tap_phase[33]     M4       0  13968      96  13992  west}
  {tap_phase[34]     M4       0  14304      96  14328  west}
  {tap_phase[35]     M4       0  14688      96  14712  west}
  {tap_phase[36]     M4       0  15024      96  15048  west}
  {tap_phase[37]     M4       0  15360      96  15384  west}
  {tap_phase[38]     M4       0  15696      96  15720  west}
  {tap_phase[39]     M4       0  16032      96  16056  west}
  {tap_phase[40]     M4       0  16368      96  16392  west}
  {tap_phase[41]     M4       0  16704      96  16728  west}
  {tap_phase[42]     M4       0  17040      96  17064  west}
  {tap_phase[43]     M4       0  17376      96  17400  west}
  {tap_phase[44]     M4       0  17712      96  17736  west}
  {tap_phase[45]     M4       0  18048      96  18072  west}
  {tap_phase[46]     M4       0  18384      96  18408  west}
  {tap_phase[47]     M4       0  18720      96  18744  west}
  {tap_phase[48]     M4       0  19104      96  19128  west}
  {tap_phase[49]     M4       0  19440      96  19464  west}
  {tap_phase[50]     M4       0  19776      96  19800  west}
  {tap_phase[51]     M4       0  20112      96  20136  west}
  {tap_phase[52]     M4       0  20448      96  20472  west}
  {tap_phase[53]     M4       0  20784      96  20808  west}
  {tap_phase[54]     M4       0  21120      96  21144  west}
  {tap_phase[55]     M4       0  21456      96  21480  west}
  {tap_phase[56]     M4       0  21792      96  21816  west}
  {tap_phase[57]     M4       0  22128      96  22152  west}
  {tap_phase[58]     M4       0  22464      96  22488  west}
  {tap_phase[59]     M4       0  22800      96  22824  west}
  {tap_phase[60]     M4       0  23184      96  23208  west}
  {tap_phase[61]     M4       0  23520      96  23544  west}
  {tap_phase[62]     M4       0  23856      96  23880  west}
  {tap_phase[63]     M4       0  24192      96  24216  west}
  {rec_valid         M4       0  24528      96  24552  west}
  {rec_index[0]      M4       0  24864      96  24888  west}
  {rec_index[1]      M4       0  25200      96  25224  west}
  {rec_index[2]      M4       0  25536      96  25560  west}
  {rec_index[3]      M4       0  25872      96  25896  west}
  {rec_amplitude[0]  M4       0  26208      96  26232  west}
  {rec_amplitude[1]  M4       0  26544      96  26568  west}
  {rec_amplitude[2]  M4       0  26880      96  26904  west}
  {rec_amplitude[3]  M4       0  27264      96  27288  west}
  {rec_amplitude[4]  M4       0  27600      96  27624  west}
  {rec_amplitude[5]  M4       0  27936      96  27960  west}
  {rec_amplitude[6]  M4       0  28272      96  28296  west}
  {rec_amplitude[7]  M4       0  28608      96  28632  west}
  {rec_amplitude[8]  M4       0  28944      96  28968  west}
  {rec_amplitude[9]  M4       0  29280      96  29304  west}
  {rec_az_sine[0]    M4       0  29616      96  29640  west}
  {rec_az_sine[1]    M4       0  29952      96  29976  west}
  {rec_az_sine[2]    M4       0  30288      96  30312  west}
  {rec_az_sine[3]    M4       0  30624      96  30648  west}
  {rec_az_sine[4]    M4       0  30960      96  30984  west}
  {rec_az_sine[5]    M4       0  31296      96  31320  west}
  {rec_az_sine[6]    M4       0  31680      96  31704  west}
  {rec_az_sine[7]    M4       0  32016      96  32040  west}
  {rec_az_sine[8]    M4       0  32352      96  32376  west}
  {rec_az_sine[9]    M4       0  32688      96  32712  west}
  {rec_az_sine[10]   M4       0  33024      96  33048  west}
  {rec_az_sine[11]   M4       0  33360      96  33384  west}
  {rec_el_sine[0]    M4       0  33696      96  33720  west}
  {rec_el_sine[1]    M4       0  34032      96  34056  west}
  {rec_el_sine[2]    M4       0  34368      96  34392  west}
  {rec_el_sine[3]    M4       0  34704      96  34728  west}
  {rec_el_sine[4]    M4       0  35040      96  35064  west}
  {rec_el_sine[5]    M4       0  35376      96  35400  west}
  {rec_el_sine[6]    M4       0  35760      96  35784  west}
  {rec_el_sine[7]    M4       0  36096      96  36120  west}
  {rec_el_sine[8]    M4       0  36432      96  36456  west}
  {rec_el_sine[9]    M4       0  36768      96  36792  west}
  {rec_el_sine[10]   M4       0  37104      96  37128  west}
  {rec_el_sine[11]   M4       0  37440      96  37464  west}
  {cfg_req           M4       0  37776      96  37800  west}
  {cfg_write         M4       0  38112      96  38136  west}
  {cfg_addr[0]       M4       0  38448      96  38472  west}
  {cfg_addr[1]       M4       0  38784      96  38808  west}
  {cfg_addr[2]       M4       0  39120      96  39144  west}
  {cfg_addr[3]       M4       0  39456      96  39480  west}
  {cfg_addr[4]       M4       0  39840      96  39864  west}
  {cfg_addr[5]       M4       0  40176      96  40200  west}
  {cfg_addr[6]       M4       0  40512      96  40536  west}
  {cfg_addr[7]       M4       0  40848      96  40872  west}
  {cfg_addr[8]       M4       0  41184      96  41208  west}
  {cfg_addr[9]       M4       0  41520      96  41544  west}
  {cfg_addr[10]      M4       0  41856      96  41880  west}
  {cfg_addr[11]      M4       0  42192      96  42216  west}
  {cfg_wdata[0]      M4       0  42528      96  42552  west}
  {cfg_wdata[1]      M4       0  42864      96  42888  west}
  {cfg_wdata[2]      M4       0  43200      96  43224  west}
  {cfg_wdata[3]      M4       0  43536      96  43560  west}
  {cfg_wdata[4]      M4       0  43872      96  43896  west}
  {cfg_wdata[5]      M4       0  44256      96  44280  west}
  {cfg_wdata[6]      M4       0  44592      96  44616  west}
  {cfg_wdata[7]      M4       0  44928      96  44952  west}
  {cfg_wdata[8]      M4       0  45264      96  45288  west}
  {cfg_wdata[9]      M4       0  45600      96  45624  west}
  {cfg_wdata[10]     M4       0  45936      96  45960  west}
  {cfg_wdata[11]     M4       0  46272      96  46296  west}
  {cfg_wdata[12]     M4       0  46608      96  46632  west}
  {cfg_wdata[13]     M4       0  46944      96  46968  west}
  {cfg_wdata[14]     M4       0  47280      96  47304  west}
  {cfg_wdata[15]     M4       0  47616      96  47640  west}
  {cfg_wdata[16]     M4       0  47952      96  47976  west}
  {cfg_wdata[17]     M4       0  48336      96  48360  west}
  {cfg_wdata[18]     M4       0  48672      96  48696  west}
  {cfg_wdata[19]     M4       0  49008      96  49032  west}
  {cfg_wdata[20]     M4       0  49344      96  49368  west}
  {cfg_wdata[21]     M4       0  49680      96  49704  west}
  {cfg_wdata[22]     M4       0  50016      96  50040  west}
  {cfg_wdata[23]     M4       0  50352      96  50376  west}
  {cfg_wdata[24]     M4       0  50688      96  50712  west}
  {cfg_wdata[25]     M4       0  51024      96  51048  west}
  {cfg_wdata[26]     M4       0  51360      96  51384  west}
  {cfg_wdata[27]     M4       0  51696      96  51720  west}
  {cfg_wdata[28]     M4       0  52032      96  52056  west}
  {cfg_wdata[29]     M4       0  52416      96  52440  west}
  {cfg_wdata[30]     M4       0  52752      96  52776  west}
  {cfg_wdata[31]     M4       0  53088      96  53112  west}
  {cfg_ack           M4       0  53424      96  53448  west}
  {cfg_error         M4       0  53760      96  53784  west}
  {cfg_rdata[0]      M4       0  54096      96  54120  west}
  {cfg_rdata[1]      M4       0  54432      96  54456  west}
  {cfg_rdata[2]      M4       0  54768      96  54792  west}
  {cfg_rdata[3]      M4       0  55104      96  55128  west}
  {cfg_rdata[4]      M4       0  55440      96  55464  west}
  {cfg_rdata[5]      M4       0  55776      96  55800  west}
  {cfg_rdata[6]      M4       0  56112      96  56136  west}
  {cfg_rdata[7]      M4       0  56448      96  56472  west}
  {cfg_rdata[8]      M4       0  56832      96  56856  west}
  {cfg_rdata[9]      M4       0  57168      96  57192  west}
  {cfg_rdata[10]     M4       0  57504      96  57528  west}
  {cfg_rdata[11]     M4       0  57840      96  57864  west}
  {cfg_rdata[12]     M4       0  58176      96  58200  west}
  {cfg_rdata[13]     M4       0  58512      96  58536  west}
  {cfg_rdata[14]     M4       0  58848      96  58872  west}
  {cfg_rdata[15]     M4       0  59184      96  59208  west}
  {cfg_rdata[16]     M4       0  59520      96  59544  west}
  {cfg_rdata[17]     M4       0  59856      96  59880  west}
  {cfg_rdata[18]     M4       0  60192      96  60216  west}
  {cfg_rdata[19]     M4       0  60528      96  60552  west}
  {cfg_rdata[20]     M4       0  60912      96  60936  west}
  {cfg_rdata[21]     M4       0  61248      96  61272  west}
  {cfg_rdata[22]     M4       0  61584      96  61608  west}
  {cfg_rdata[23]     M4       0  61920      96  61944  west}
  {cfg_rdata[24]     M4       0  62256      96  62280  west}
  {cfg_rdata[25]     M4       0  62592      96  62616  west}
  {cfg_rdata[26]     M4       0  62928      96  62952  west}
  {cfg_rdata[27]     M4       0  63264      96  63288  west}
  {cfg_rdata[28]     M4       0  63600      96  63624  west}
  {cfg_rdata[29]     M4       0  63936      96  63960  west}
  {cfg_rdata[30]     M4       0  64272      96  64296  west}
  {cfg_rdata[31]     M4       0  64608      96  64632  west}
  {scan_en           M4       0  64992      96  65016  west}
  {scan_in[0]        M4       0  65328      96  65352  west}
  {scan_in[1]        M4       0  65664      96  65688  west}
  {scan_in[2]        M4       0  66000      96  66024  west}
  {scan_in[3]        M4       0  66336      96  66360  west}
  {scan_in[4]        M4       0  66672      96  66696  west}
  {scan_in[5]        M4       0  67008      96  67032  west}
  {scan_in[6]        M4       0  67344      96  67368  west}
  {scan_in[7]        M4       0  67680      96  67704  west}
  {rx0_tvalid        M4  126480   2064  126576   2088  east}
  {rx0_tdata[0]      M4  126480   3072  126576   3096  east}
  {rx0_tdata[1]      M4  126480   4080  126576   4104  east}
  {rx0_tdata[2]      M4  126480   5088  126576   5112  east}
  {rx0_tdata[3]      M4  126480   6048  126576   6072  east}
  {rx0_tdata[4]      M4  126480   7056  126576   7080  east}
  {rx0_tdata[5]      M4  126480   8064  126576   8088  east}
  {rx0_tdata[6]      M4  126480   9072  126576   9096  east}
  {rx0_tdata[7]      M4  126480  10080  126576  10104  east}
  {rx0_tdata[8]      M4  126480  11040  126576  11064  east}
  {rx0_tdata[9]      M4  126480  12048  126576  12072  east}
  {rx0_tdata[10]     M4  126480  13056  126576  13080  east}
  {rx0_tdata[11]     M4  126480  14064  126576  14088  east}
  {rx0_tdata[12]     M4  126480  15072  126576  15096  east}
  {rx0_tdata[13]     M4  126480  16080  126576  16104  east}
  {rx0_tdata[14]     M4  126480  17040  126576  17064  east}
  {rx0_tdata[15]     M4  126480  18048  126576  18072  east}
  {rx0_tdata[16]     M4  126480  19056  126576  19080  east}
  {rx0_tdata[17]     M4  126480  20064  126576  20088  east}
  {rx0_tdata[18]     M4  126480  21072  126576  21096  east}
  {rx0_tdata[19]     M4  126480  22032  126576  22056  east}
  {rx0_tdata[20]     M4  126480  23040  126576  23064  east}
  {rx0_tdata[21]     M4  126480  24048  126576  24072  east}
  {rx0_tdata[22]     M4  126480  25056  126576  25080  east}
  {rx0_tdata[23]     M4  126480  26064  126576  26088  east}
  {rx0_tdata[24]     M4  126480  27072  126576  27096  east}
  {rx0_tdata[25]     M4  126480  28032  126576  28056  east}
  {rx0_tdata[26]     M4  126480  29040  126576  29064  east}
  {rx0_tdata[27]     M4  126480  30048  126576  30072  east}
  {rx1_tvalid        M4  126480  31056  126576  31080  east}
  {rx1_tdata[0]      M4  126480  32064  126576  32088  east}
  {rx1_tdata[1]      M4  126480  33072  126576  33096  east}
  {rx1_tdata[2]      M4  126480  34032  126576  34056  east}
  {rx1_tdata[3]      M4  126480  35040  126576  35064  east}
  {rx1_tdata[4]      M4  126480  36048  126576  36072  east}
  {rx1_tdata[5]      M4  126480  37056  126576  37080  east}
  {rx1_tdata[6]      M4  126480  38064  126576  38088  east}
  {rx1_tdata[7]      M4  126480  39024  126576  39048  east}
  {rx1_tdata[8]      M4  126480  40032  126576  40056  east}
  {rx1_tdata[9]      M4  126480  41040  126576  41064  east}
  {rx1_tdata[10]     M4  126480  42048  126576  42072  east}
  {rx1_tdata[11]     M4  126480  43056  126576  43080  east}
  {rx1_tdata[12]     M4  126480  44064  126576  44088  east}
  {rx1_tdata[13]     M4  126480  45024  126576  45048  east}
  {rx1_tdata[14]     M4  126480  46032  126576  46056  east}
  {rx1_tdata[15]     M4  126480  47040  126576  47064  east}
  {rx1_tdata[16]     M4  126480  48048  126576  48072  east}
  {rx1_tdata[17]     M4  126480  49056  126576  49080  east}
  {rx1_tdata[18]     M4  126480  50016  126576  50040  east}
  {rx1_tdata[19]     M4  126480  51024  126576  51048  east}
  {rx1_tdata[20]     M4  126480  52032  126576  52056  east}
  {rx1_tdata[21]     M4  126480  53040  126576  53064  east}
  {rx1_tdata[22]     M4  126480  54048  126576  54072  east}
  {rx1_tdata[23]     M4  126480  55056  126576  55080  east}
  {rx1_tdata[24]     M4  126480  56016  126576  56040  east}
  {rx1_tdata[25]     M4  126480  57024  126576  57048  east}
  {rx1_tdata[26]     M4  126480  58032  126576  58056  east}
  {rx1_tdata[27]     M4  126480  59040  126576  59064  east}
  {scan_out[0]       M4  126480  60048  126576  60072  east}
  {scan_out[1]       M4  126480  61056  126576  61080  east}
  {scan_out[2]       M4  126480  62016  126576  62040  east}
  {scan_out[3]       M4  126480  63024  126576  63048  east}
  {scan_out[4]       M4  126480  64032  126576  64056  east}
  {scan_out[5]       M4  126480  65040  126576  65064  east}
  {scan_out[6]       M4  126480  66048  126576  66072  east}
  {scan_out[7]       M4  126480  67008  126576  67032  east}
}
