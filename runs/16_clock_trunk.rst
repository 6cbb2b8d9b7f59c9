Run 16: clock trunk of inverters
================================

What was run
------------

Run 15's placement, with the clock tree built by ``flow/clock_trunk.tcl`` and the routed repair at a
25% limit margin. The stages from the clock tree on were run in a separate folder while the sign-off
run of run 15 read the main one; ``make`` later rebuilt the same stages in the main folder and gave
the same routed DEF (same SHA-256).

Cause
-----

The tree builder reached the latest core_clk register at about 5 ns at ss, against the 4.0 ns limit.
A traced path showed the root driving 1.1 mm to the core centre, then four buffers stacked in one spot
as pure balancing delay, then a branch that ran north and back south to its gate. The builder pads
every branch to its slowest one, and its topology wasted wire. Copying gates, other buffer distances,
cluster sizes and larger cells did not help (``tools/README.rst``).

Fix
---

An H-tree of ``clkinv_16`` runs from the port to a tap in each of 8 by 8 regions, cut into quarters at
each level, so that a tap is four cells from the port. Clock gates are copied into every region that
holds their registers and hang on the tap, the registers and SRAMs of a region hang on a
``clkbuf_16`` of their own, and the builder builds only the trees below these nets. The script then
pads both clocks, in rounds with fresh timing, to the later of their latest arrivals.

Results
-------

==========================================  ============  ============
At ss                                       Run 15        Run 16
==========================================  ============  ============
Clock arrival after the tree (estimate)     4.29-5.08 ns  2.82-3.38 ns
Clock arrival on the final extraction       4.35-5.35 ns  2.79-3.54 ns
Setup, final                                +0.21 ns      +0.22 ns
Hold at ff, final                           +0.10 ns      +0.10 ns
Global routing overflow                     4,201         4,615
Router violations, antenna                  0, 0          0, 0
==========================================  ============  ============

The arrivals include the 5% derates, early on the minimum and late on the maximum. The gate copies
number 236. The routed netlist was proved equal to the synthesized one (17 s), the scan shift through
all eight chains passed on it, and the rule report found 98 shapes of clock branch nets on met1 or
met2 farther than 1 um from a pin (short pin stubs and pad-chain ends), no padding site taken and no
shape on a reserved track. The whole sign-off was not run on this layout: run 17 adds the npc padding.
