Release 1.0
===========

Release 1.0 is commit 4e98e0b: the flow of commit 2f9eecb, whose clean ``make signoff`` passed (Clean sign-off of commit 2f9eecb), with the hand-off LEF and func Liberty of that build committed in views/ and held to the ones just built by two [[rebuilt]] entries.
Its stage keys equal those of 2f9eecb, so ``make`` finds the clean build's stages up to date.

Release run
-----------

``signoff run signoff/nahanni_dpd.toml --release -j 8 --out build/signoff/release`` ran from the project's checkout of commit 4e98e0b with build/ linked to the clean sign-off's build folder, so it read that build's final database, GDS and views.
It took 1,751 s, and its verdict is SIGNOFF PASS with 31 checks passed, the lock, rebuilt and record checks among them.
The report marks the run as a release, and nothing was left unrun.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  bench        19 of 19 items passed, 48 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  crossings    7 of 7 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  placement    3 of 3 items passed, 261 s
   PASS  grid         7 of 7 items passed, 295 s
   PASS  parasitics   3 of 3 items passed, 461 s
   PASS  electrical   19 of 19 items passed, 469 s
   PASS  slack        42 of 42 items passed, 485 s
   PASS  corners      12 of 12 items passed, 588 s
   PASS  clocks       19 of 19 items passed, 698 s
   PASS  constrained  19 of 19 items passed, 698 s
   PASS  exceptions   3 of 3 items passed, 702 s
   PASS  sdc          24 of 24 items passed, 702 s
   PASS  power        6 of 6 items passed, 787 s
   PASS  routing      6 of 6 items passed, 848 s
   PASS  macros       19 of 19 items passed, 894 s
   PASS  gatesim      24 of 24 items passed, 1079 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1432 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1480 s
   PASS  lvs          13 of 13 items passed, 1513 s
   PASS  rtl          7 of 7 items passed, 1742 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nahanni_dpd: 31 passed; not applicable: frozen, levels, faults

Trial as a new user
-------------------

A fresh clone of commit 4e98e0b, with a build folder of its own, ran each command of the integration notes on the clean sign-off's final database:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make views VIEWS_DB=...``
     - PASS in 604 s, every view built and read back
   * - ``make views-test``
     - failed at once: without ``VIEWS_DB`` its constraint case opened build/flow/6_final.odb, which a fresh clone does not have
   * - ``make views-test VIEWS_DB=...``
     - PASS, every check failed its broken input
   * - ``make alignment-window CHECK_DB=... CHECK_SPEF=...``
     - PASS in 294 s; the window equals the integration notes' table
   * - ``make run-tcl SCRIPT=flow/scripts/count_exceptions.tcl COUNT_MODE=func`` and ``shift``, with ``COUNT_DB``
     - the counts of the notes' exceptions table
   * - ``make test-scan SCAN_NETLIST=... SCAN_REPORT=...``
     - PASS in 229 s, all 16 chains

The integration notes and the README now say that ``make views-test`` needs the same ``VIEWS_DB`` as ``make views``.
``make power-sources`` needs the flow's own build folder, so it was not run in the clone; the clean sign-off ran ``make check-power-sources``, which runs the same script and compares its output with the committed file, and it passed.
``make signoff-own`` ran in the clean sign-off and passed, and was not run again in the clone.
