# ============================================================================
# rte_scene.tcl
# Release 1.2 change of the scene: STATUS.PLAYED_CLAMPED
# ============================================================================

# The flag P takes the clamp term of DELAY_CLAMPED with the record's enable:
#   P_next = (rst & stage & over_range & enable) | (rst & P & ~clear)
# with its synchronous reset in the logic, since no scan flop has a reset.
# Existing nets of release 1.1's netlist:
#   _11663_              ~(rst & stage)        into DELAY_CLAMPED's next state
#   _11707_              ~over_range           delay above 1,984
#   _11665_              record_data[63]        the played record's enable
#   _10842_ _11638_      ~hit_status, ~write accepted (NOR: a STATUS write)
#   _10847_              ~read accepted         (with _10842_: a STATUS read)
#   net2589              ~rst                   buffered scene reset
#   net2189              table_pending[2]       a table read answers instead
#   cfg_wdata_q[8]       write data bit 8
#   _12212_              cfg_rdata[8] next state of release 1.1

# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------

foreach name {played_clamped_n played_clamped_next status_hit_n status_write status_read
              played_clear_n played_kept played_keep_n over_range played_set_n played_read
              rdata8_next rdata8_b2} {
  metal_net $name
}

# ----------------------------------------------------------------------------
# Cluster spare_005: the flag, the STATUS decode and the read of bit 8
# ----------------------------------------------------------------------------

# Clock from the leaf of its chain neighbours, scan between tap_phase[8] and
# tap_phase[9] of the same chain; QN carries ~P both ways
metal_connect spare_005_flop CLK clknet_leaf_83_core_clk_regs
metal_connect spare_005_flop SE  net6763
metal_connect spare_005_flop SI  _02847_
metal_connect spare_005_flop D   played_clamped_next
metal_connect spare_005_flop QN  played_clamped_n
metal_connect {tap_phase[9]$_DFF_P_} SI played_clamped_n

# _10842_ lies on the scene's worst paths, into the table's write clock
# gate (_14253_), and can take no load of the change. It drives a spare
# buffer instead, which also takes over its nine loads with 270 ps or more
# of slack, so the critical branch sees less load than before.
metal_connect spare_005_buf4 A _10842_
metal_connect spare_005_buf4 Y status_hit_n
foreach {cell pin} {_14322_ B _14331_ B _14339_ B _14347_ B _14364_ C1 _14369_ A1 _14385_ A2 _14396_ B1 _21081_ B} {
  metal_connect $cell $pin status_hit_n
}

# status_write = ~(status_hit_n | _11638_)
metal_connect spare_005_nor2 A status_hit_n
metal_connect spare_005_nor2 B _11638_
metal_connect spare_005_nor2 Y status_write

# status_read = ~(status_hit_n | _10847_), the AOI21 as a NOR
metal_connect spare_005_aoi21 A1 status_hit_n
metal_connect spare_005_aoi21 A2 status_hit_n
metal_connect spare_005_aoi21 B  _10847_
metal_connect spare_005_aoi21 Y  status_read

# played_clear_n = ~(status_write & wdata[8])
metal_connect spare_005_nand2 A status_write
metal_connect spare_005_nand2 B {cfg_wdata_q[8]}
metal_connect spare_005_nand2 Y played_clear_n

# played_clamped_next = ~((_11663_ | played_set_n) & played_keep_n)
metal_connect spare_005_oai21 A1 _11663_
metal_connect spare_005_oai21 A2 played_set_n
metal_connect spare_005_oai21 B  played_keep_n
metal_connect spare_005_oai21 Y  played_clamped_next

# rdata8_next = (status_read & played_read) | _12212_, the AO22 as an AND-OR.
# B2 takes _12212_ through the cluster's spare buffer: with B1 and B2 joined
# on one net, the router's join between the two adjacent pins left Metal2
# spacing and end-of-line misses after its passes.
metal_connect spare_005_buf2 A _12212_
metal_connect spare_005_buf2 Y rdata8_b2
metal_connect spare_005_mux2 A1 status_read
metal_connect spare_005_mux2 A2 played_read
metal_connect spare_005_mux2 B1 _12212_
metal_connect spare_005_mux2 B2 rdata8_b2
metal_connect spare_005_mux2 Y  rdata8_next
metal_connect {cfg_rdata[8]$_DFF_P_} D rdata8_next

# ----------------------------------------------------------------------------
# Cluster spare_006: set and hold terms of the flag
# ----------------------------------------------------------------------------

# over_range = ~_11707_
metal_connect spare_006_inv1 A _11707_
metal_connect spare_006_inv1 Y over_range

# played_set_n = ~(over_range & enable)
metal_connect spare_006_nand2 A over_range
metal_connect spare_006_nand2 B _11665_
metal_connect spare_006_nand2 Y played_set_n

# played_kept = ~(~rst | ~P) = rst & P, the AOI21 as a NOR
metal_connect spare_006_aoi21 A1 net2589
metal_connect spare_006_aoi21 A2 net2589
metal_connect spare_006_aoi21 B  played_clamped_n
metal_connect spare_006_aoi21 Y  played_kept

# played_keep_n = ~(played_kept & played_clear_n), the OAI21 as a NAND
metal_connect spare_006_oai21 A1 played_kept
metal_connect spare_006_oai21 A2 played_kept
metal_connect spare_006_oai21 B  played_clear_n
metal_connect spare_006_oai21 Y  played_keep_n

# played_read = ~(~P | table_pending[2]) = P & ~table_pending[2]
metal_connect spare_006_nor2 A played_clamped_n
metal_connect spare_006_nor2 B net2189
metal_connect spare_006_nor2 Y played_read
