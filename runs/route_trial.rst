Trial route
===========

The first pass through the clock tree and routing used the placed database
of the placement run ``place_r1`` (an earlier netlist). The tree and the
global route closed: setup +26.6 ps at SS after the tree, hold +10.0 ps at
FF, and global routing left 7 gcell edges over the adjusted capacity, all
with free tracks. Detailed routing did not close:

::

   [WARNING DRT-9910] 971 violations are left after 4 rounds; this layout does not close.
     488 Metal Spacing M4, 196 EndOfLine M4, 100 Corner Spacing M4, 96 EolKeepOut M4,
     54 EolKeepOut M5, 10 Short M5, ...

Every marker lay at x = 129.4 um, the pin edge of ``u_r_ram_0`` and
``u_r_ram_1``, the two mirrored (MY) R RAMs, and most were spacing to VDD and
VSS on M4. The macro's 24 nm signal pins sit 24 nm from the ends of its M4
supply bars. An M5 track (0.012 um + k x 0.048 um) passed through the pins of
the mirrored copies, so the router dropped its V4 onto the pin, and the via's
M4 enclosure then broke spacing to the supply bars. The R0 copies and the
other mirrored RAMs had no M5 track inside their pins and no markers.

The floorplan now moves each macro west a site at a time until no M5 track
crosses its pins. Moving the two RAMs by two sites (0.108 um) on the same
database and routing again:

.. list-table::
   :header-rows: 1

   * - run
     - ``u_r_ram_0`` x
     - violations after detailed routing
   * - before
     - 121.068 um
     - 971
   * - after
     - 120.960 um
     - 0

The fill step also stopped (``DPL-0050``, no fillers for the RVT taps), so
fill now takes the fillers of all three flavours.
