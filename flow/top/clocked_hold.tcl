# Clocked cells kept at their size while the clock is still one net.
# Before the tree, clk reaches 2,267 pins directly and each clock gate some 240.
# Resizing a flop, latch or gate there makes the resizer estimate that whole net
# again and retime every register on it: repair of the placed top (run p6) spent
# 9 minutes on 1,000 nets late in its pass, all in such estimates. Every
# clocked cell of the kit is barred as a resize target in this session only
# (held instances would also refuse the buffers put before their pins); the
# cells keep their size until the timing repair after the tree, and long nets
# from them are buffered instead.

proc hold_clocked_sizes { } {
  set_dont_use {SDF* DFF* DLL* DHL* ICG*}
  utl::info FLW 881 "clocked_hold: flops, latches and clock gates keep their size in this session"
}
