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
