Extra rule decks on the final GDS
=================================

The full sign-off run leaves the kit's extra rule decks out (decks.extra_rules = false), as a release of a design of over 10,000 cells does, and ``make signoff-extra-rules`` runs the drc check with them on their own.
Each deck runs flat on one thread, so the run takes hours on this die.

Third routed pass
-----------------

``signoff run`` with the run-time copy of the configuration (extra_rules = true, ``--only drc -j 4``) on the final GDS of the third routed pass (Third routed pass and sign-off of commit 952aeb3), while other runs shared the machine:

::

   PASS  drc          3 of 3 items passed, 10810 s
           note: density was not checked
   SIGNOFF PARTIAL nahanni_dpd (not signed off): 1 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Finished, from the start of the run, four decks at a time
   * - main (front and back end)
     - 0
     - 58 min and 1 h 8 min
   * - wells
     - 0
     - 53 min
   * - extra0
     - 0
     - 2 h 20 min
   * - extra1, extra2, extra3
     - 0
     - 24, 30 and 46 min
   * - extra4 (latch-up)
     - 0
     - 2 h 57 min
   * - extra5
     - 0
     - 43 min

Every deck is clean on that layout, including the two NW.b1 markers of the layout of commit 6cd9c3c, which the row halo of commit 0df2694 removed.

Clean build of commit 4bcd6bb
-----------------------------

``make signoff-extra-rules`` (SIGNOFF_JOBS = 4) on the final GDS of the clean build, with other runs sharing the machine:

::

   PASS  drc          3 of 3 items passed, 11219 s
           note: density was not checked

Every deck found nothing.
extra0 finished 2 h 37 min and extra4 3 h 7 min after the start, the other decks within 1 h 20 min.
The ECO rerun of commit a1de00e changed the layout after this run, and the extra rule decks were not run on its GDS.

Density
-------

The drc check notes that density was not checked.
The block is not metal-filled, because fill is placed at chip level over the whole die, so the kit's density rules apply to the chip and not to the block alone.
