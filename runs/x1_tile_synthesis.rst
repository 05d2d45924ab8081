Runs x1 to x3: tile synthesis structure
=======================================

Three syntheses of the tile at commit 399f317 (the RTL of run t2), each with
one change to the synthesis settings, placed by ``scripts/tile_flow.sh report``
where the size allowed. The question was whether ABC maps the descent's
63-bit adds better when the small arithmetic modules are not kept apart.

Result
------

=====  ==========================================  ===========  ===================
Run    Synthesis                                   Cells        Worst slack, SS
=====  ==========================================  ===========  ===================
t2     every module kept (the flow's setting)      86,977       -269.5 ps, placed
x1     whole tile flat                             78,122       -752.3 ps, placed
x2     units kept, adders and tests flattened      82,332       -670.9 ps, placed
       into their unit
x3     as x2, with ABC's delay script              107,235      -27.1 ps at the
       (ABC_AREA = 1)                                           floorplan repair
                                                                (t2: -132.3 ps)
=====  ==========================================  ===========  ===================

In x1 and x2 the worst paths are the descent's child tests and row adds
(``node_level`` and ``pick_level`` to ``pick_index`` and ``node_rows``, 39 to
45 levels). ABC maps the flattened adders as ripple chains of majority gates.
Kept as their own modules, each add keeps its parallel-prefix structure. x3
was stopped before placement: its 107,235 cells exceed the sign-off ceiling of
90,000 synthesized cells (1.5 times the tile's 60,000).

Decision
--------

Every module stays its own module in synthesis. The descent is fixed in its
RTL, not by the synthesis script. The setting tried in x2 and x3
(``SYNTH_KEEP_MODULES``) was not committed.
