Top sign-off, whole run
=======================

We started the whole sign-off of the routed top with ``signoff run
signoff/eumelanin_pfe.toml -j 8 --record`` on the final layouts (tile of
20:20, top of 20:54, commit ``f3ba0ba``), at 21:52. The session ended before
the run did, so it has no verdict and recorded no figures. These groups had
reported when we stopped::

    PASS  size, structure, design, equiv, placement, parasitics, electrical,
          slack (54 of 54), crossings, corners, grid, lvs, rtl, clocks,
          exceptions, constrained, sdc, routing, bench (13 of 13), macros,
          coverage
    FAIL  gatesim      17 of 18 items passed, 2789 s
            fail final/test=power: fails from seed1, seed2, seed3, ones:
            edge 2766: scan_out f00000000 with test_mode low

Mutants, power, ir, drc, levels, goals and record had not reported. The
runs by group in *Top sign-off, first pass* cover power, ir, drc and levels
on the same layout.

The gatesim miss is on the routed netlist only. The four top-level chains
end at ``scan_out[35:32]`` through an AND with ``test_mode``, and the path
from the ``test_mode`` port to each AND, a chain of slew buffers, is intact
in the final netlist. The likely cause is a race in the bench rather than
the layout. The ``power`` run lowers ``test_mode`` right after a falling
edge of ``clk_core`` (``idle`` returns from ``send``, which waits for that
edge), and the bench checks ``scan_out`` on the same falling edge. In the
RTL those four bits are constant, so the check never sees a change. In the
netlist it can see the AND's output from before ``test_mode`` fell, which
still holds the chain tails captured in test mode. We have not confirmed
this with a changed run. The miss stands in ``signoff/pending`` with its
figure.

Second whole run
----------------

The race was confirmed and fixed in the bench (see *Function sign-off of
both levels*), and the top was rebuilt with the flow changes of *Top ground
at the SRAM and input hold*. We then ran ``signoff run
signoff/eumelanin_pfe.toml -j 8 --record`` at commit ``818800c`` on the
routed tile of 20:20 and the top of 02:17, with an empty pending list. It
took 39 minutes and ended ``SIGNOFF FAIL`` on one DRC marker, with every
other group passing::

    PASS  size, structure, design, equiv, placement, parasitics, electrical,
          slack (54 of 54), corners, crossings, lvs, rtl, clocks,
          exceptions, constrained, sdc, power, grid, routing, ir, coverage,
          gatesim (20 of 20), macros, mutants, levels, goals
    FAIL  drc          3 of 4 items passed, 2332 s
            fail rule/M9.W.5: 1 of 'Max. width of M9 : 2000nm' at
            (396.40, 105.84) in eumelanin_pfe; stock blocks have none
    SIGNOFF FAIL eumelanin_pfe (not signed off): 28 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS / hold, FF (``func``)
     - +24.7 ps / +12.4 ps
   * - Drop, ``VDD`` / ``VDD_SW`` / ``VSS``
     - 1.26% / 0.85% / 1.82%
   * - Power on the workload at SS, tiles included
     - 68.8 mW
   * - Lines, branches
     - 100% (267), 100% (100)
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
   * - Gate-level runs, synthesized and routed netlists
     - 20 items pass, every run from four start states

The marker is the ``VSS`` M9 column beside the SRAM, widened to 21 um to
reach over the SRAM's own M8 straps. The kit's deck shrinks M9 twice by
1 um (``M9.W.5``), so it flags any M9 wider than 4 um. The earlier grid
passed because its straps are 3.2 um wide. The miss now stands in
``signoff/pending`` with its figure and the fix that it needs (a slotted
plate). A first build of that plate at the floorplan changed the placement,
and global route then missed setup by 43.4 ps on the priority encoder's path
to the SRAM's ``ce_in``, so it was not taken. The figures recorded in
``runs/signoff.csv`` come from this run.

Third whole run, on the grid-step ground
----------------------------------------

The top was rebuilt with the ``VSS`` strap and bars drawn in the grid step
and the test-net slew repair held to the test nets (*Top ground at the SRAM
and input hold*, section The ground drawn in the grid step). We ran
``signoff run signoff/eumelanin_pfe.toml -j 8 --record`` on the routed tile
of 20:20 and the top of 05:11 (commit ``6175b36``), with no pending list,
from 05:17 to 05:43 (26 minutes). It passed::

    PASS  drc          3 of 3 items passed, 1510 s
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eumelanin_pfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The bench files were being extended while this run read them (two reset
runs joined in commit ``cc60f24``), so its bench, gate-level and mutant
groups ran on a bench between the two versions. The clean-checkout run of
``make signoff`` repeats all of them on the final bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (top of 02:17)
     - Third run (top of 05:11)
   * - Setup, SS / hold, FF (``func``)
     - +24.7 ps / +12.4 ps
     - +22.7 ps / +12.3 ps
   * - Drop, ``VDD`` / ``VDD_SW`` / ``VSS``
     - 1.26% / 0.85% / 1.82%
     - 1.17% / 0.85% / 1.73%
   * - Power on the workload at SS, tiles included
     - 68.8 mW
     - 68.6 mW
   * - Top cells, routed; utilization
     - 13,716
     - 12,657; 68.2%
   * - Clock latency / skew at the registers (SS)
     - not recorded
     - 464.3 ps / 48.8 ps
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20 (survivors 23, 95, 104)
   * - DRC
     - ``M9.W.5``, one marker
     - no marker
   * - Verdict
     - ``SIGNOFF FAIL`` (drc)
     - ``SIGNOFF PASS``

The figures in ``runs/signoff.csv`` for ``eumelanin_pfe`` come from this
run.
