# Where the BLOCKS register's new registers stand, for flow/eco/apply.tcl.
#
# The collector's output registers sit at the east end of the core (x about
# 445 um), the register block at its north-west corner (x 14, y 225), about
# 430 um apart. The transfer register samples out_valid, out_ready and
# out_last, and out_ready's input budget (610 of 941 ps) leaves no room for
# that distance, so it stands beside the collector's out_last register.
#
# The count's next state, as synthesised, is a ripple chain that takes the
# transfer pulse at its first gate. With the count beside the register
# block, the pulse's 430 um of buffered wire and the chain missed setup by
# 48 ps at SS on placement estimates (a trial on R15's final database), and
# the clocks of the two ends differ by 68 ps there. The count therefore
# stands in the spine's channel between u_sram_9 and u_sram_2 (x 125,
# y 125), about 320 um from the transfer register, and its sixteen bits run
# the remaining 215 um to the read select, whose logic is four gates deep.
#
# Each entry: a pattern of new register names, and the released register
# beside which they are placed, whose clock leaf, scan enable and scan chain
# they join. New gates go to the mean of the registers that they feed.
set eco_anchors {
  {u_block_count.last_transfer*} {u_collector.out_last$_SDFFE_PN0P_}
  {u_block_count.blocks*}        {u_feeder.g_spine[1].data[40]$_DFF_P_}
}

# registers that the RTL change touches, for flow/eco/cone_patch.py
set eco_expect {u_block_count\.|u_cfg_regs\.hold_rdata\[}
