Run t3s: rast_tile to detailed placement, stamp tester and reset restructured
===========================================================================

The tile at STAMP_SAMPLES = 8, commit cbcfbaf, by ``scripts/tile_flow.sh
report`` on three cores, then ``scripts/unit_paths.sh`` on the placed
database. The descent (``u_region``) is as in run t2. Commit f62c013
(the ``in_ready`` decode) came after this run and is not placed.

Changes against run t2
----------------------

- Stamp tester: the stamp-to-stamp recurrence is held in carry-save form
  (a sum and a carry word an edge), so stage 1 holds carry-save levels only.
  Stage 1 also forms each stamp row's pair; stage 2 resolves each row with one
  carry-propagate add. The sequencer registers its region-end, row-end, first
  and last-region flags with the stamp, so the queue pop and the next choice
  start from registers. Latency and one stamp a cycle are unchanged.
- Reset: ``rst_n`` is registered at the tile boundary, one copy a unit. The
  tile's reset takes effect one edge after its port (interface specification,
  section Clock and reset); the tile bench follows it.

Result
------

================================  ====================  ========================
Figure                            t2 (commit 2a30808)   t3s (commit cbcfbaf)
================================  ====================  ========================
synthesized cells                 86,977                89,116
u_stamp cells                     18,296                20,142
u_stamp flops                     not recorded          3,030
cells after placement             96,466                94,802
utilization                       64.1%                 62.4%
RVT / LVT / SLVT                  11.1 / 84.9 / 4.0%    11.9 / 84.8 / 3.3%
worst setup slack, slow           -269.5 ps             -285.4 ps (descent)
worst hold slack, fast (ideal)    +21.0 ps              +20.7 ps
================================  ====================  ========================

Paths outside the descent, worst of each unit pair at the slow corner after
detailed placement (``unit_paths_3_place.txt``). The t2 figures are those of
the run t2 record.

=========================================  ==========  ==========  ==========
Path                                       t2 (ps)     t3s (ps)    failing
=========================================  ==========  ==========  ==========
``u_stamp`` to ``u_stamp``                 -251.7      +55.6       0
``rst_n`` port to its first registers      -150 to     -27.9       3 of 5
                                           -208
``in_valid`` port to ``u_tile_in``         not listed  -146.1      3
``sleep`` port to ``u_tile_in``            not listed  -71.3       3
``in_data`` port to ``u_tile_in``          not listed  -6.5        2
``u_region`` to ``u_setup``                not listed  -16.4       1
``u_setup`` to ``u_setup``                 not listed  +21.7       0
``out_credit`` port to ``u_tile_out``      not listed  +39.9       0
``u_tile_in`` to ``u_tile_in``             not listed  +187.1      0
=========================================  ==========  ==========  ==========

Stamp tester alone, synthesized as the tile flow synthesizes it (no wires),
at 8 samples:

===========================================  =================  =================
Worst path into                              t2 RTL (2a30808)   commit 91865c2
===========================================  =================  =================
stage-1 value (``value``, ``row_start``)     -211.5 ps          +329.4 ps
stage-2 rows (``rows``)                      -184.1 ps          +124.4 ps
sequencer (``stamp_*``)                      -90.5 ps           +209.7 ps
output word (``word_valid``)                 +296.4 ps          +296.6 ps
===========================================  =================  =================

Diagnosis
---------

The stamp tester meets its +30 ps margin at placement. Every other failing
path outside the descent starts at an input port. Inputs arrive 751.5 ps after
the edge (the top's falling-edge stage plus its hop), which leaves 191.5 ps
less uncertainty and setup. The port's own wire and input buffer take about
100 ps of it (``sleep``: 58.1 ps into the port, 38.9 ps through its
buffer). A port that feeds one register and no logic still fails
(``in_data[239]``, -6.5 ps). The five reset copies sit inside their units,
away from the ``rst_n`` pin. RTL can't win this margin: the input budget
(constraints and the top's falling-edge stage, design review DR-10) or
the placement of the port registers at their pins has to change.

``u_region/res_ready`` to ``u_setup`` (-16.4 ps) is setup's stall, which
reaches every setup register enable. ``u_setup`` to ``u_setup`` holds
+21.7 ps, under the +30 ps margin.

Not checked
-----------

Clock tree, routing, sign-off timing. Commit f62c013 is not placed.
