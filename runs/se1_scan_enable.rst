Run se1: scan enable check on the signed-off tile and the routed top
====================================================================

In function mode sign-off holds ``scan_en`` and ``test_mode`` at 0 by case
analysis but still times every SI pin. The top's scan ports and scan hops
then fail setup (run p17n: -844.4 ps from ``scan_in[19]``). Those paths can
be declared false in function mode only if no SI pin can change a flop
while ``scan_en`` is 0. The check ``scan_enable`` (``scripts/checks``, part
of ``make checks-tile`` and ``make checks-top``) shows this on a database in
three parts:

- cells: every scan flop master in use is read in the kit's NLDM Liberty of
  each corner. With SE = 0 its next state must be the same for SI = 0 and 1
  at every value of D and of the flop's state, and with SE = 1 it must
  follow SI.
- SE: every scan flop's SE pin, and at the top every tile's ``scan_en`` pin,
  must be driven from the port ``scan_en`` through buffers and an even count
  of inverters. Buffers and inverters are told apart by their Liberty
  function. Any other driver (a gate, a tie cell, a flop, a block's output,
  an undriven net or several drivers) is a fault.
- scan paths: each ``scan_in`` port must load, through buffers and
  inverters, only SI pins and lock-up latch D pins, and each lock-up latch
  (``scan_lockup_*``) only tile ``scan_in`` pins and SI pins. Every latch D
  pin and tile ``scan_in`` pin must be fed from a ``scan_in`` port, a latch
  Q or a tile's ``scan_out``.

The top's part relies on the tile's own run of the check on the tile's
database, because it stops at the tile's pins.

Both databases were only read, at commit b829457 on one core.

=========  ==========================================  ================================
Label      Database                                    md5
=========  ==========================================  ================================
t16r       ``rast_tile`` ``rec/6_final.odb`` (run      0a925107464a3c0a46bb985e469b013c
           t16r, signed off)
p17r       ``rast_top`` ``base/6_final.odb`` (run      4fe45d0e91959ae1ecadd68cffa4ee4f
           p17r, p17 routed in detail)
=========  ==========================================  ================================

Result
------

The check passes at both levels, and ``checks-tile`` passes 5 of 5 and
``checks-top`` 6 of 6 (``checks-top`` with t16's views, 49 s and 1.6 GB).

::

  PASS scan_enable rast_tile SE: 11,690 scan flop SE pins and 0 block scan_en pins traced to scan_en over 329 nets, 0 faults
  PASS scan_enable rast_top SE: 13,717 scan flop SE pins and 16 block scan_en pins traced to scan_en over 1,283 nets, 0 faults
  PASS scan_enable rast_top scan paths: 20 scan_in ports and 64 lock-up latches load 4 SI pins, 16 latch D pins, 64 block scan_in pins and 0 other pins over 275 nets, 128 latch D and block scan_in pins traced back, 0 faults

=================================  ==================  =========================
Figure                             t16r                p17r
=================================  ==================  =========================
scan flop masters (Liberty views)  4 SDFH (12)         4 SDFH, 3 SDFL (21)
scan flop SE pins                  11,690              13,717
tile ``scan_en`` pins              none                16
nets traced back to ``scan_en``    329                 1,283
cells on those nets                328 buffers, at     1,282 buffers, at most
                                   most 7 in series,   18 in series, no
                                   no inverter         inverter
``scan_in`` ports                  4, each to one SI   20: 16 to a latch D, 4 to
                                   pin                 an SI pin
lock-up latches                    none                64, each to one tile
                                                       ``scan_in``
latch D and tile ``scan_in`` pins  none                128, each fed from a
traced back                                            ``scan_in`` port, a latch
                                                       or a tile's ``scan_out``
=================================  ==================  =========================

The cell counts and depths come from a separate read of the same databases,
not from the check's own lines.

Seen to fail
------------

``make scan-enable-selftest`` (``tests/scan_enable/selftest.py``) runs the
check on both databases as built and on six bad copies, written under
``build/`` by ``scripts/checks/doctor.tcl`` or as a run-time copy of the
kit's SEQ RVT Liberty. Every case behaved as it must (2 min 42 s).

================================================  ================================================
Bad input                                         Line
================================================  ================================================
t16r, the first scan flop's SE moved to its own   FAIL SE, 1 fault: driven from
D net                                             ``u_region/_15960_/Y`` (AO32x2), not scan_en
t16r, the BUFx10 before that SE swapped to        FAIL SE, 479 faults: an odd count of
INVx2                                             inverters (1) from scan_en
t16r, the first scan flop's D moved to            FAIL scan paths: ``scan_in[0]`` reaches
``scan_in[0]``                                    ``u_region/column_copy\[10\]$_DFF_P_/D``
t16r, SDFHx1's next state edited to               FAIL cells: depends next_state with SE=0
``(!D * !SE * !SI) + (SE * !SI)``                 D=0: 1 for SI=0, 0 for SI=1
t16r, SDFHx1's next state with an unbalanced      FAIL, cell step failed: unbalanced
parenthesis                                       parenthesis in expression (exit 1)
p17r, a top scan flop's D moved to the Q net of   FAIL scan paths: ``scan_lockup_0_0/Q``
``scan_lockup_0_0``                               reaches ``u_bcast/idle_return\[10\]$_SDFF_PN0_/D``
================================================  ================================================

Not checked
-----------

- The check proves only that SI pins cannot be observed with ``scan_en`` at
  0. It does not check the SDC that declares the false paths.
- ``scan_out`` ports are not traced. Their value in function is unspecified
  by the integration notes, so the path to them needs no proof.
- The lock-up latches are found by their instance name, the same pattern the
  SDC uses. They are not checked to be latches in Liberty.
- The top's ECO and Vt stages have not run, so the check has not run on the
  top's final database.
