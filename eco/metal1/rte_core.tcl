# ============================================================================
# rte_core.tcl
# Release 1.2 change of the top, base: ID[15:12] reads 1
# ============================================================================

# apb_prdata[12] took only the core's answer, NOR2(_0840_, net525), since
# its ID bit was 0. An ID bit of 1 adds the local ID read, which net524
# carries low:
#   next = (response_rdata[12] & ~net525) | ~net524
# Bit 8, whose ID bit is 1 in this revision, reads OAI21(response_rdata[8], net526, net524)
# with the same nets, so one spare OAI21 takes the flop's D. The old NOR2
# is left in place with its output open.

metal_net id_bit12_next

metal_connect spare_013_oai21 A1 _0840_
metal_connect spare_013_oai21 A2 net525
metal_connect spare_013_oai21 B  net524
metal_connect spare_013_oai21 Y  id_bit12_next
metal_connect {apb_prdata[12]$_SDFF_PP0_} D id_bit12_next
