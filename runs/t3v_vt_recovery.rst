Run t3v: leakage recovery to the RVT floor on the tile's tree and global-route databases
=========================================================================================

The Vt recovery stage (``flow/common/vt_recover.tcl``) and the leakage and Vt
report (``flow/common/vt_leakage.tcl``, ``flow/common/vt_leakage_table.py``),
run through ``scripts/vt_recovery.sh`` at commit 989f9cb on copies of run
t3b's databases (RTL 399f317, tile back-end flow a9eeb6f). The copies were
read; every output went to the cache's build folder. Cores 12 and 13, two
threads. The stage is not yet called by the tile flow.

Databases
---------

=========  ======================  ==================================  ================================
Label      Database                Made by                             md5
=========  ======================  ==================================  ================================
cts        ``4_cts.odb``           t3b, tree and its repair            38695724f9200fa49131a959c18755c0
cts-vt     ``4_1_vt.odb``          t3v_cts, from cts                   6ee494b329a4e8b797b21436cb4ce6bc
grt        ``5_1_grt.odb``         t3b, global route                   a2d688e44c63bf025eb7262f3f949836
grt-vt     ``5_1_1_vt.odb``        t3v_grt, from grt                   08d7f42b711e2e1f65172cb959d4cd2d
=========  ======================  ==================================  ================================

Commands::

  FLOW_CPUS=12-13 scripts/vt_recovery.sh tile 4_cts.odb 4_1_vt.odb placement t3v_cts
  FLOW_CPUS=12-13 scripts/vt_recovery.sh tile 5_1_grt.odb 5_1_1_vt.odb global_route t3v_grt
  FLOW_CPUS=12-13 python3 tests/vt/selftest.py --db 4_cts.odb --run t3v_refuse

Settings
--------

=====================  =========  ==========================================================
Setting                Value      Reason
=====================  =========  ==========================================================
setup margin at SS     25 ps      the flow's slack came within 25 ps of sign-off's
                                  (sign-off tool's closing notes)
hold margin at FF      6 ps       flat timing read hold inside a block 4 to 6 ps worse than
                                  the block alone (same notes)
swap cost              10 ps      LVT to RVT adds 6.6 to 10.4 ps at SS on mid-table gates
RVT target             32%        floor 30% plus 2 points for the LVT cells of later repair
batch                  4,000      one parasitics estimate and full update at two corners
                                  each, 40 to 60 s
=====================  =========  ==========================================================

A swap is kept only while every endpoint stays at or above the lower of its
entry slack and the margin, at both corners. Registers, clock gates and every
cell with a pin on a clock net keep their flavour.

Results
-------

Timing is the stage's own, at entry and after the full update on exit.
Leakage is the timer's state-dependent leakage at its default activity.

==============================  ===================  ===================  ===================  ===================
Figure                          cts (entry)          cts-vt               grt (entry)          grt-vt
==============================  ===================  ===================  ===================  ===================
parasitics                      placement estimate   placement estimate   global-route est.    global-route est.
setup WNS at SS                 -286.4 ps            -286.4 ps            -313.0 ps            -312.9 ps
setup TNS at SS                 -206.87 ns           -206.68 ns           -245.65 ns           -245.12 ns
failing setup endpoints         1,420                1,416                1,668                1,659
hold WHS at FF                  +9.8 ps              +9.6 ps              +3.7 ps              +3.7 ps
failing hold endpoints          0                    0                    0                    0
RVT / LVT / SLVT of 101,680     13.2 / 79.9 / 6.9%   32.0 / 61.2 / 6.8%   13.2 / 79.9 / 6.9%   32.0 / 61.1 / 6.9%
leakage at TT                   142.36 uW            129.43 uW (-9.1%)    142.36 uW            129.53 uW (-9.0%)
leakage at SS                   1,167.00 uW          1,049.65 uW          1,167.00 uW          1,049.30 uW
==============================  ===================  ===================  ===================  ===================

================================  ==============  ==============
Recovery                          t3v_cts         t3v_grt
================================  ==============  ==============
rounds                            7               13
swaps tried                       19,400          28,847
kept                              19,180          19,144
undone, own cell under margin     13              2,626
undone, an endpoint regressed     207             7,077
stage time                        1,022 s         2,430 s
whole script (2 summaries)        1,204 s         2,634 s
peak memory                       2.2 GB          2.7 GB
================================  ==============  ==============

Leakage at TT by partition (t3v_cts; the full report is
runs/t3v_leakage_cts.rst, written by ``flow/common/vt_leakage_table.py``):

==========  =========  ========  =======  ===============
Partition   TT before  TT after  Change   RVT before/after
==========  =========  ========  =======  ===============
(top)       14.12      13.14     -7.0%    30.3 / 47.2%
u_region    81.08      79.10     -2.4%    6.7 / 13.6%
u_setup     18.47      14.03     -24.0%   12.1 / 38.1%
u_stamp     24.91      21.62     -13.2%   12.2 / 33.1%
u_tile_in   3.53       1.44      -59.3%   35.0 / 92.9%
u_tile_out  0.24       0.10      -58.0%   38.7 / 95.6%
total       142.36     129.43    -9.1%    13.2 / 32.0%
==========  =========  ========  =======  ===============

Checks of the result
--------------------

- ``tests/vt/swap_audit.py`` (commit 695482f), cts against cts-vt and grt
  against grt-vt: same cells, none moved, no register, clock gate or
  clock-net cell swapped, same footprints, slower flavours only. cts-vt:
  LVT to RVT 19,079, SLVT to LVT 85, SLVT to RVT 8. grt-vt: 19,070, 40, 17.
  Seen to fail: a copy of cts-vt with a flop set to LVT, an inverter to
  SLVT and a cell moved fails no_move, fixed_kinds and slower_only.
- ``scripts/checks/vt_mix.tcl`` on cts-vt: SLVT 6.8% PASS, RVT 32.0% MET.
- Refusal, seen to fail: with the setup margin forced to -1000 ps
  (t3v_refuse), swaps went onto failing paths; exit TNS -208.85 ns against
  -206.87 ns on entry. The stage wrote REFUSED, exited non-zero and wrote no
  database; the self-test case negative_margin passed (462 s).
- The report refuses summaries with a section missing or a line that does
  not parse: six cases of ``make vt-selftest`` pass.

Diagnosis during development
----------------------------

- A master swap drops the parasitics of the cell's nets in the timer: 200
  swaps left 245 more drivers unannotated and hold at FF read 6.8 ps low
  (2.99 ps against 9.83 ps after a new estimate). The stage estimates or
  reads the parasitics again after every set of swaps.
- A slower cell's output slew reaches its loads' other arcs, so failing
  endpoints off the swapped paths slow by 0.001 to 0.3 ps. The stage undoes
  the swaps on or beside the regressed endpoint's worst path, then those in
  its fanin cone, and halves the batch only when neither is found. With
  global-route parasitics the halving ran in rounds 1, 3 and 6: most of the
  7,077 undone swaps of t3v_grt.
- ``sta::find_instance`` by name searches the whole block: the leakage
  summary took over 20 minutes that way, 93 s once it walked the timer's
  instances and queried one corner at a time.

What was not run
----------------

- No routed database exists (t3b's detailed route was stopped), so the SPEF
  and extraction modes were not run.
- The leakage saving is 9% at TT, not the 50% that swapping by slack gave
  elsewhere: the stage stops at 32% RVT, and u_region, 57% of the leakage,
  holds 5,800 SLVT cells, of which few had the slack to move. A recovery past the floor
  (``VT_RECOVER_RVT_MARGIN_PCT``) was not measured.
- The top was not run; the stage reads its flow's lists (LVT and RVT only)
  the same way, and counts tiles under "(macros)".
- Neither sign-off nor flat timing was run on the recovered databases.
