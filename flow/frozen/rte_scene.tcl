# ============================================================================
# rte_scene.tcl
# Floorplan generated from the signed-off base database by scripts/freeze_floorplan.tcl
# ============================================================================

# Coordinates are in database units. make freeze writes this file again from
# the level's final database, so edits by hand are lost.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set frozen_dbu  1000
set frozen_site asap7sc7p5t
set frozen_die  {0 0 36936 269730}
set frozen_core {1080 1080 35856 268650}

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

# Instance, master, lower-left corner, orientation
set frozen_macros {
  {u_delay_mem0.u_macro  fakeram_256x64  1080  133584  MY}
  {u_delay_mem1.u_macro  fakeram_256x64  1080   89424  MY}
  {u_table0.u_macro      fakeram_256x64  1080   45264  MY}
  {u_table1.u_macro      fakeram_256x64  1080    1104  MY}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port, layer, rectangle, edge
set frozen_pins {
  {s_axis_iq_tvalid     M4      0  181104     96  181128  west}
  {s_axis_iq_tdata[0]   M4      0  184464     96  184488  west}
  {s_axis_iq_tdata[1]   M4      0  187824     96  187848  west}
  {s_axis_iq_tdata[2]   M4      0  191184     96  191208  west}
  {s_axis_iq_tdata[3]   M4      0  194544     96  194568  west}
  {s_axis_iq_tdata[4]   M4      0  197952     96  197976  west}
  {s_axis_iq_tdata[5]   M4      0  201312     96  201336  west}
  {s_axis_iq_tdata[6]   M4      0  204672     96  204696  west}
  {s_axis_iq_tdata[7]   M4      0  208032     96  208056  west}
  {s_axis_iq_tdata[8]   M4      0  211392     96  211416  west}
  {s_axis_iq_tdata[9]   M4      0  214752     96  214776  west}
  {s_axis_iq_tdata[10]  M4      0  218112     96  218136  west}
  {s_axis_iq_tdata[11]  M4      0  221520     96  221544  west}
  {s_axis_iq_tdata[12]  M4      0  224880     96  224904  west}
  {s_axis_iq_tdata[13]  M4      0  228240     96  228264  west}
  {s_axis_iq_tdata[14]  M4      0  231600     96  231624  west}
  {s_axis_iq_tdata[15]  M4      0  234960     96  234984  west}
  {s_axis_iq_tdata[16]  M4      0  238320     96  238344  west}
  {s_axis_iq_tdata[17]  M4      0  241680     96  241704  west}
  {s_axis_iq_tdata[18]  M4      0  245088     96  245112  west}
  {s_axis_iq_tdata[19]  M4      0  248448     96  248472  west}
  {s_axis_iq_tdata[20]  M4      0  251808     96  251832  west}
  {s_axis_iq_tdata[21]  M4      0  255168     96  255192  west}
  {s_axis_iq_tdata[22]  M4      0  258528     96  258552  west}
  {s_axis_iq_tdata[23]  M4      0  261888     96  261912  west}
  {chirp_trig           M4      0  265248     96  265272  west}
  {tap_valid            M4  36840    3600  36936    3624  east}
  {scene_commit         M4  36840    6096  36936    6120  east}
  {tap_phase[0]         M4  36840    8640  36936    8664  east}
  {tap_phase[1]         M4  36840   11184  36936   11208  east}
  {tap_phase[2]         M4  36840   13680  36936   13704  east}
  {tap_phase[3]         M4  36840   16224  36936   16248  east}
  {tap_phase[4]         M4  36840   18720  36936   18744  east}
  {tap_phase[5]         M4  36840   21264  36936   21288  east}
  {tap_phase[6]         M4  36840   23808  36936   23832  east}
  {tap_phase[7]         M4  36840   26304  36936   26328  east}
  {tap_phase[8]         M4  36840   28848  36936   28872  east}
  {tap_phase[9]         M4  36840   31344  36936   31368  east}
  {tap_phase[10]        M4  36840   33888  36936   33912  east}
  {tap_phase[11]        M4  36840   36384  36936   36408  east}
  {tap_phase[12]        M4  36840   38928  36936   38952  east}
  {tap_phase[13]        M4  36840   41472  36936   41496  east}
  {tap_phase[14]        M4  36840   43968  36936   43992  east}
  {tap_phase[15]        M4  36840   46512  36936   46536  east}
  {tap_phase[16]        M4  36840   49008  36936   49032  east}
  {tap_phase[17]        M4  36840   51552  36936   51576  east}
  {tap_phase[18]        M4  36840   54096  36936   54120  east}
  {tap_phase[19]        M4  36840   56592  36936   56616  east}
  {tap_phase[20]        M4  36840   59136  36936   59160  east}
  {tap_phase[21]        M4  36840   61632  36936   61656  east}
  {tap_phase[22]        M4  36840   64176  36936   64200  east}
  {tap_phase[23]        M4  36840   66720  36936   66744  east}
  {tap_phase[24]        M4  36840   69216  36936   69240  east}
  {tap_phase[25]        M4  36840   71760  36936   71784  east}
  {tap_phase[26]        M4  36840   74256  36936   74280  east}
  {tap_phase[27]        M4  36840   76800  36936   76824  east}
  {tap_phase[28]        M4  36840   79344  36936   79368  east}
  {tap_phase[29]        M4  36840   81840  36936   81864  east}
  {tap_phase[30]        M4  36840   84384  36936   84408  east}
  {tap_phase[31]        M4  36840   86880  36936   86904  east}
  {tap_phase[32]        M4  36840   89424  36936   89448  east}
  {tap_phase[33]        M4  36840   91920  36936   91944  east}
  {tap_phase[34]        M4  36840   94464  36936   94488  east}
  {tap_phase[35]        M4  36840   97008  36936   97032  east}
  {tap_phase[36]        M4  36840   99504  36936   99528  east}
  {tap_phase[37]        M4  36840  102048  36936  102072  east}
  {tap_phase[38]        M4  36840  104544  36936  104568  east}
  {tap_phase[39]        M4  36840  107088  36936  107112  east}
  {tap_phase[40]        M4  36840  109632  36936  109656  east}
  {tap_phase[41]        M4  36840  112128  36936  112152  east}
  {tap_phase[42]        M4  36840  114672  36936  114696  east}
  {tap_phase[43]        M4  36840  117168  36936  117192  east}
  {tap_phase[44]        M4  36840  119712  36936  119736  east}
  {tap_phase[45]        M4  36840  122256  36936  122280  east}
  {tap_phase[46]        M4  36840  124752  36936  124776  east}
  {tap_phase[47]        M4  36840  127296  36936  127320  east}
  {tap_phase[48]        M4  36840  129792  36936  129816  east}
  {tap_phase[49]        M4  36840  132336  36936  132360  east}
  {tap_phase[50]        M4  36840  134832  36936  134856  east}
  {tap_phase[51]        M4  36840  137376  36936  137400  east}
  {tap_phase[52]        M4  36840  139920  36936  139944  east}
  {tap_phase[53]        M4  36840  142416  36936  142440  east}
  {tap_phase[54]        M4  36840  144960  36936  144984  east}
  {tap_phase[55]        M4  36840  147456  36936  147480  east}
  {tap_phase[56]        M4  36840  150000  36936  150024  east}
  {tap_phase[57]        M4  36840  152544  36936  152568  east}
  {tap_phase[58]        M4  36840  155040  36936  155064  east}
  {tap_phase[59]        M4  36840  157584  36936  157608  east}
  {tap_phase[60]        M4  36840  160080  36936  160104  east}
  {tap_phase[61]        M4  36840  162624  36936  162648  east}
  {tap_phase[62]        M4  36840  165168  36936  165192  east}
  {tap_phase[63]        M4  36840  167664  36936  167688  east}
  {rec_valid            M4  36840  170208  36936  170232  east}
  {rec_index[0]         M4  36840  172704  36936  172728  east}
  {rec_index[1]         M4  36840  175248  36936  175272  east}
  {rec_index[2]         M4  36840  177744  36936  177768  east}
  {rec_index[3]         M4  36840  180288  36936  180312  east}
  {rec_amplitude[0]     M4  36840  182832  36936  182856  east}
  {rec_amplitude[1]     M4  36840  185328  36936  185352  east}
  {rec_amplitude[2]     M4  36840  187872  36936  187896  east}
  {rec_amplitude[3]     M4  36840  190368  36936  190392  east}
  {rec_amplitude[4]     M4  36840  192912  36936  192936  east}
  {rec_amplitude[5]     M4  36840  195456  36936  195480  east}
  {rec_amplitude[6]     M4  36840  197952  36936  197976  east}
  {rec_amplitude[7]     M4  36840  200496  36936  200520  east}
  {rec_amplitude[8]     M4  36840  202992  36936  203016  east}
  {rec_amplitude[9]     M4  36840  205536  36936  205560  east}
  {rec_az_sine[0]       M4  36840  208080  36936  208104  east}
  {rec_az_sine[1]       M4  36840  210576  36936  210600  east}
  {rec_az_sine[2]       M4  36840  213120  36936  213144  east}
  {rec_az_sine[3]       M4  36840  215616  36936  215640  east}
  {rec_az_sine[4]       M4  36840  218160  36936  218184  east}
  {rec_az_sine[5]       M4  36840  220656  36936  220680  east}
  {rec_az_sine[6]       M4  36840  223200  36936  223224  east}
  {rec_az_sine[7]       M4  36840  225744  36936  225768  east}
  {rec_az_sine[8]       M4  36840  228240  36936  228264  east}
  {rec_az_sine[9]       M4  36840  230784  36936  230808  east}
  {rec_az_sine[10]      M4  36840  233280  36936  233304  east}
  {rec_az_sine[11]      M4  36840  235824  36936  235848  east}
  {rec_el_sine[0]       M4  36840  238368  36936  238392  east}
  {rec_el_sine[1]       M4  36840  240864  36936  240888  east}
  {rec_el_sine[2]       M4  36840  243408  36936  243432  east}
  {rec_el_sine[3]       M4  36840  245904  36936  245928  east}
  {rec_el_sine[4]       M4  36840  248448  36936  248472  east}
  {rec_el_sine[5]       M4  36840  250992  36936  251016  east}
  {rec_el_sine[6]       M4  36840  253488  36936  253512  east}
  {rec_el_sine[7]       M4  36840  256032  36936  256056  east}
  {rec_el_sine[8]       M4  36840  258528  36936  258552  east}
  {rec_el_sine[9]       M4  36840  261072  36936  261096  east}
  {rec_el_sine[10]      M4  36840  263568  36936  263592  east}
  {rec_el_sine[11]      M4  36840  266112  36936  266136  east}
  {core_clk             M5   1392       0   1416      96  south}
  {rst_n                M5   1776       0   1800      96  south}
  {cfg_req              M5   2112       0   2136      96  south}
  {cfg_write            M5   2448       0   2472      96  south}
  {cfg_addr[0]          M5   2784       0   2808      96  south}
  {cfg_addr[1]          M5   3120       0   3144      96  south}
  {cfg_addr[2]          M5   3456       0   3480      96  south}
  {cfg_addr[3]          M5   3840       0   3864      96  south}
  {cfg_addr[4]          M5   4176       0   4200      96  south}
  {cfg_addr[5]          M5   4512       0   4536      96  south}
  {cfg_addr[6]          M5   4848       0   4872      96  south}
  {cfg_addr[7]          M5   5184       0   5208      96  south}
  {cfg_addr[8]          M5   5568       0   5592      96  south}
  {cfg_addr[9]          M5   5904       0   5928      96  south}
  {cfg_addr[10]         M5   6240       0   6264      96  south}
  {cfg_addr[11]         M5   6576       0   6600      96  south}
  {cfg_addr[12]         M5   6912       0   6936      96  south}
  {cfg_wdata[0]         M5   7248       0   7272      96  south}
  {cfg_wdata[1]         M5   7632       0   7656      96  south}
  {cfg_wdata[2]         M5   7968       0   7992      96  south}
  {cfg_wdata[3]         M5   8304       0   8328      96  south}
  {cfg_wdata[4]         M5   8640       0   8664      96  south}
  {cfg_wdata[5]         M5   8976       0   9000      96  south}
  {cfg_wdata[6]         M5   9312       0   9336      96  south}
  {cfg_wdata[7]         M5   9696       0   9720      96  south}
  {cfg_wdata[8]         M5  10032       0  10056      96  south}
  {cfg_wdata[9]         M5  10368       0  10392      96  south}
  {cfg_wdata[10]        M5  10704       0  10728      96  south}
  {cfg_wdata[11]        M5  11040       0  11064      96  south}
  {cfg_wdata[12]        M5  11376       0  11400      96  south}
  {cfg_wdata[13]        M5  11760       0  11784      96  south}
  {cfg_wdata[14]        M5  12096       0  12120      96  south}
  {cfg_wdata[15]        M5  12432       0  12456      96  south}
  {cfg_wdata[16]        M5  12768       0  12792      96  south}
  {cfg_wdata[17]        M5  13104       0  13128      96  south}
  {cfg_wdata[18]        M5  13440       0  13464      96  south}
  {cfg_wdata[19]        M5  13824       0  13848      96  south}
  {cfg_wdata[20]        M5  14160       0  14184      96  south}
  {cfg_wdata[21]        M5  14496       0  14520      96  south}
  {cfg_wdata[22]        M5  14832       0  14856      96  south}
  {cfg_wdata[23]        M5  15168       0  15192      96  south}
  {cfg_wdata[24]        M5  15552       0  15576      96  south}
  {cfg_wdata[25]        M5  15888       0  15912      96  south}
  {cfg_wdata[26]        M5  16224       0  16248      96  south}
  {cfg_wdata[27]        M5  16560       0  16584      96  south}
  {cfg_wdata[28]        M5  16896       0  16920      96  south}
  {cfg_wdata[29]        M5  17232       0  17256      96  south}
  {cfg_wdata[30]        M5  17616       0  17640      96  south}
  {cfg_wdata[31]        M5  17952       0  17976      96  south}
  {cfg_ack              M5  18288       0  18312      96  south}
  {cfg_error            M5  18624       0  18648      96  south}
  {cfg_rdata[0]         M5  18960       0  18984      96  south}
  {cfg_rdata[1]         M5  19296       0  19320      96  south}
  {cfg_rdata[2]         M5  19680       0  19704      96  south}
  {cfg_rdata[3]         M5  20016       0  20040      96  south}
  {cfg_rdata[4]         M5  20352       0  20376      96  south}
  {cfg_rdata[5]         M5  20688       0  20712      96  south}
  {cfg_rdata[6]         M5  21024       0  21048      96  south}
  {cfg_rdata[7]         M5  21360       0  21384      96  south}
  {cfg_rdata[8]         M5  21744       0  21768      96  south}
  {cfg_rdata[9]         M5  22080       0  22104      96  south}
  {cfg_rdata[10]        M5  22416       0  22440      96  south}
  {cfg_rdata[11]        M5  22752       0  22776      96  south}
  {cfg_rdata[12]        M5  23088       0  23112      96  south}
  {cfg_rdata[13]        M5  23472       0  23496      96  south}
  {cfg_rdata[14]        M5  23808       0  23832      96  south}
  {cfg_rdata[15]        M5  24144       0  24168      96  south}
  {cfg_rdata[16]        M5  24480       0  24504      96  south}
  {cfg_rdata[17]        M5  24816       0  24840      96  south}
  {cfg_rdata[18]        M5  25152       0  25176      96  south}
  {cfg_rdata[19]        M5  25536       0  25560      96  south}
  {cfg_rdata[20]        M5  25872       0  25896      96  south}
  {cfg_rdata[21]        M5  26208       0  26232      96  south}
  {cfg_rdata[22]        M5  26544       0  26568      96  south}
  {cfg_rdata[23]        M5  26880       0  26904      96  south}
  {cfg_rdata[24]        M5  27216       0  27240      96  south}
  {cfg_rdata[25]        M5  27600       0  27624      96  south}
  {cfg_rdata[26]        M5  27936       0  27960      96  south}
  {cfg_rdata[27]        M5  28272       0  28296      96  south}
  {cfg_rdata[28]        M5  28608       0  28632      96  south}
  {cfg_rdata[29]        M5  28944       0  28968      96  south}
  {cfg_rdata[30]        M5  29280       0  29304      96  south}
  {cfg_rdata[31]        M5  29664       0  29688      96  south}
  {scan_en              M5  30000       0  30024      96  south}
  {scan_in[0]           M5  30336       0  30360      96  south}
  {scan_in[1]           M5  30672       0  30696      96  south}
  {scan_in[2]           M5  31008       0  31032      96  south}
  {scan_in[3]           M5  31392       0  31416      96  south}
  {scan_in[4]           M5  31728       0  31752      96  south}
  {scan_in[5]           M5  32064       0  32088      96  south}
  {scan_in[6]           M5  32400       0  32424      96  south}
  {scan_in[7]           M5  32736       0  32760      96  south}
  {scan_out[0]          M5  33072       0  33096      96  south}
  {scan_out[1]          M5  33456       0  33480      96  south}
  {scan_out[2]          M5  33792       0  33816      96  south}
  {scan_out[3]          M5  34128       0  34152      96  south}
  {scan_out[4]          M5  34464       0  34488      96  south}
  {scan_out[5]          M5  34800       0  34824      96  south}
  {scan_out[6]          M5  35136       0  35160      96  south}
  {scan_out[7]          M5  35520       0  35544      96  south}
}
