Run t16v: Vt recovery stage on t16's routed tile, and its top stage on p16b's tree
==================================================================================

The Vt recovery stage (``scripts/tile_flow.sh recover``, commit f63c7ae) ran
on a copy of run t16's routed ``base`` variant, with
``TILE_RECOVER_SOURCE=base``, since t16 has no ECO database. The stages from
synthesis to finish were taken as they were (``tile_flow.sh adopt``, with
t16's own copy of the RTL). Cores 12-14, three threads. This is a test of the
stage on a database whose setup is not met, not a signed-off layout. The
top's stage (commit c13292e) ran on a copy of run p16b's ``4_cts.odb`` with
the views of t16's tree, as run p16v.

Tile
----

The stage read ``6_final.odb`` with its SPEF at both corners, moved 15,949
cells in four batches and wrote ``rec/6_1_fill.odb``. The stock final report
then extracted the variant again, and the GDS was merged. The new SPEF equals
the old one but for the cells' master names and the date line, so no wire
changed.

====================================  =================  =================
Figure (stage's timing, extracted)    base (entry)       rec (exit)
====================================  =================  =================
setup WNS at SS                       -13.2 ps           -12.5 ps
setup TNS at SS                       -331.3 ps          -272.2 ps
failing setup endpoints               62                 59
hold WHS at FF                        +3.4 ps            +3.4 ps
hold WHS at SS                        +24.5 ps           +24.5 ps
RVT / LVT / SLVT of 92,869 cells      18.2 / 62.5 /      32.0 / 52.0 /
                                      19.3%              16.0%
leakage at TT                         222.13 uW          189.58 uW (-14.7%)
leakage at SS                         1,591.76 uW        1,380.61 uW
====================================  =================  =================

The variant's own final report (``rec_finish_report.txt``) reads the same
-12.5 ps and +3.4 ps on the new extraction. Setup improved a little because
the slower flavours load the critical nets with less pin capacitance. The
worst path is now ``u_setup/phase[0]`` into the multiplier's
``stage1_rows[90]`` (-12.5 ps), ahead of ``slot_copy[5]`` into
``node_rows[503]`` (-10.7 ps, -13.2 ps before).

==================================  ===========
Recovery                            t16v
==================================  ===========
batches                             4
swaps tried                         16,000
kept                                15,949
undone, own cell under the margin   44
undone, an endpoint regressed       7
recovery alone                      1,105 s
whole stage                         1,953 s
largest process                     10.6 GB
==================================  ===========

The whole stage holds two leakage summaries, the recovery, the stock final
report (8 min 5 s, 4.1 GB), the GDS merge (17 s) and the variant's finish
report. The 10.6 GB is the largest process of the stage by ``time -v``, and
it is above the 9 GB that this run was allowed. It is the recovery's: a
scratch session on the same database held 2.99 GB once timed, and every
further read of the SPEF at both corners added about 0.85 GB (3.83 GB after
the first, 4.68 GB after the second). The recovery read it again eight
times (after each batch, each undo and on exit). Freeing the old parasitics
before a read, or reading only the swapped cells' nets, is still to be done.

``tests/vt/swap_audit.py`` on base against rec passes all five checks (same
cells, none moved, no register, clock gate or clock-net cell changed, same
footprints, slower flavours only): LVT to RVT 12,820, SLVT to LVT 3,049, SLVT
to RVT 40.

Cause and fix
-------------

The first try (230cd7d) lost 0.06 ps of hold on
``u_tile_out/u_fifo/entries[0][12]`` SI in its first batch (5.550 ps on
entry, 5.492 ps after). No swapped cell was on that path or drove one, so the
stage halved the batch three times and undid 3,501 of its 4,000 swaps. The
launching flop's Q also feeds logic cells, and a swapped load changes the
pin capacitance on Q. The suspects of a regressed endpoint now include the
other loads of its path's nets (f63c7ae). The same batch then undid 5
swaps.

Top
---

On p16b's tree, with the placement estimate, the stage read setup -60.6 ps
(TNS -84.0 ps, 4 endpoints) and hold +10.2 ps at FF, as run p16b did. RVT
already stood at 55.7% of the top's 50,556 cells against the target of 32%,
so no cell moved and the database was written unchanged (2 min 28 s, 1.2 GB).

Two more runs on the same database checked the refusal. With the setup
margin forced to -1,000 ps and the RVT target raised to 70%, 7,213 swaps
went in and the worst slack did not move (TNS -83.9 ps), so the database was
written. With the target raised to 100%, the swaps reached the failing paths:
setup fell to -217.6 ps (TNS -5,964.1 ps, 176 endpoints). The stage wrote::

  REFUSED: setup at slow worst slack fell below its entry value; setup at slow
  total negative slack fell below its entry value; more endpoints fail setup
  at slow than on entry; no database written

and ``top_flow.sh recover`` exited with status 2, with nothing in ``rec/``.

Sign-off
--------

``signoff run signoff/rast_tile.toml --only timing -D flow_variant=rec -j 1``
at c8a4031 on cores 12-14, which extracts the layout afresh and times each
mode and corner in a session of its own:

=======================  ====================  ====================
Item                     t16 (base)            t16v (rec)
=======================  ====================  ====================
setup, func, SS          -13.2 ps, 61 of       -12.5 ps, 58 of
                         23,421, -0.33 ns      23,421, -0.27 ns
hold, FF, both modes     +3.4 ps               +3.4 ps
hold, SS, both modes     met                   +24.5 ps
slew at FF, both modes   8 pins over 320 ps,   1 pin over, 320.1 ps
                         worst 321.4 ps        (u_setup/_11083_/A)
slack items              29 of 30              29 of 30
electrical items         11 of 13              11 of 13
=======================  ====================  ====================

The two open items are the pending rows of run t16, with smaller figures.
Setup and hold equal the stage's own exit figures. The recovered tile is
therefore no worse than t16's own sign-off, but its setup and slew are not
met, so the requirement that ``signoff run`` passes on the recovered
database is not yet shown.

The run ended SIGNOFF PARTIAL (timing only) in 34 min: clocks 10 of 10,
constrained 19 of 19, sdc 20 of 20, exceptions 3 of 3, corners 11 of 11 and
parasitics 3 of 3 pass. The layout, function and power groups were not run on
the recovered database.

What was not run
----------------

- The tile stage from the ECO's database, which does not exist yet, and the
  views of ``rec``. The ECO stage's own final steps (``do-6_1_fill.sdc
  do-6_final.sdc``) copy ``5_route.sdc``, which its variant lacks (seen in
  ``make -n``), so ``make signoff`` will stop there until that is changed.
- The top's stage on a routed top (none exists): its final steps, the SPEF
  mode and its leakage after a real recovery.
- The whole sign-off run (only its timing groups ran) and flat timing on
  the recovered databases.
- The refusal of the tile stage itself. The top stage's refusal runs the same
  script.
