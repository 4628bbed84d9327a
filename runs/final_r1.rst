First full run and sign-off
===========================

The first run from synthesis to the final database (``make final``, 8
threads) took about 25 minutes. Global routing ended with 4 gcell edges over
the adjusted capacity, all with free tracks, and detailed routing with no
violation. At the router's extraction setup was +88.7 ps at SS and hold
-41.5 ps at FF (2,186 ps in all); the routed repair took hold to +4.1 ps and
left setup at +38.2 ps.

The project's own checks on this layout:

::

   PASS clk_core insertion 287.2 ps, skew 21.6 ps over 17306 sinks
   PASS fb_clk insertion 16.9 ps, spread 2.7 ps
   PASS lane table: worst difference -15.1 ps, worst setup slack 177.6 ps, worst hold slack 205.4 ps
   PASS 34.6% of M7 track length blocked, 0 signal shapes in the blockages
   PASS utilization 51.9% at the floorplan, die 246.08 x 164.97 um (1.492:1)
   PASS SLVT 16.5% of 104228 cells (LVT 87043, SLVT 17185)
   PASS every control output known from 80000 ps after the last release
   PASS 20 chains, 1920 bits compared (after the scan bench took the RVT tap and fill models)

The whole sign-off run took about two hours on four threads. Its verdict was
SIGNOFF FAIL. By class:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - lock, rebuilt, size, design, structure, equiv, lvs, placement,
       grid, macros, parasitics, corners, routing
     - pass
     -
   * - bench, coverage, gatesim, power, ir, mutants
     - could not run
     - the bench was copied while it was being extended, and that copy did
       not compile; the finished bench passes bench, coverage and mutants
       alone (``bench`` row of the README)
   * - crossings
     - 6,236 crossings unlisted
     - the synchronizers, reset synchronizers and held words are now listed;
       ``--only crossings`` then passed, 9 of 9 items
   * - slack
     - functional mode met at SS, TT and FF; shift hold -128 ps on D pins of
       crossing flops and -63 ps on outputs
     - no hold on D pins in shift (scan flops load SI), and a shift-mode hold
       repair stage on the routed database
   * - electrical
     - 125 ports with no buffer
     - port buffers on every switching port
   * - clocks
     - fb_clk drove its 16 capture flops with no tree
     - one BUFx12f for the capture flops
   * - drc
     - 70 ``M6.W.2`` (M6 wider than 640 nm) and 19 ``M9.W.5`` (M9 wider
       than 2 um)
     - M5-to-M8 stacks at most six cuts tall; no bump pads drawn on M9
   * - rtl
     - 538 registers differ, 3,024 without a partner
     - the QR row buffer is named by other dimensions in the netlist; it is
       listed as moved, and the flow's equivalence check proves the netlist
   * - sdc, constrained, exceptions
     - the shift exceptions on the resets matched no path, and the D-pin
       hold exception cut the ports' hold
     - reset exceptions dropped in shift; the D-pin exception starts at
       registers only
   * - goals, record
     - error
     - no bench figure without the bench, and no ``runs/signoff.csv`` yet
