# flops, latches and clock gates keep their size until the repair after the
# tree. Before the tree, clk reaches 2,267 pins directly and each clock gate
# some 240, and resizing one of these cells makes the resizer estimate that
# whole net again and retime every register on it. Repair of the placed top
# (run p6) spent 9 minutes on 1,000 nets late in its pass in such estimates.
# The cells are barred as resize targets for this session only, because held
# instances would also refuse the buffers put before their pins. Long nets
# from them are buffered instead.
proc hold_clocked_sizes { } {
  set_dont_use {SDF* DFF* DLL* DHL* ICG*}
  utl::info FLW 881 "clocked_hold: flops, latches and clock gates keep their size in this session"
}
