Run 12: port buffers, clock branch layers, padding after repair, wider track blockages
======================================================================================

Cause
-----

The full sign-off run on run 11 failed ``electrical:port_buffers`` (41 ports without a buffer), and the
project's rule report failed three rules (run 11).

Fix
---

* Placement puts a buffer on every input and output port before the first repair (128 inputs and 77
  outputs got one).
* Before global routing, each clock net that feeds further clock cells is held to met3 and met4 by the
  router's per-net layer setting (655 nets), also where it is short.
* The final stage reads the padding rules before its repair, and the route stage legalises after antenna
  repair, so that hold buffers and diodes keep out of padding sites.
* The reserved-track blockages were widened from 0.3 um to the full 0.9 um keep-out.
* The routed repair keeps 0.20 ns of setup margin and 15% of slew and capacitance in hand.

Result
------

The rule report on the routed database: rule 1 (clock branches) 0 faults on 655 nets, against 2,507;
rule 2 (padding) 0 of 40,959, against 565; rule 3 (reserved tracks) 7,602 shapes, against 7,242. The
wider blockages did not keep the router's via pads off the tracks, and they left 2 met4 shorts at bank
pins near (2214.5, 429.6) and (2214.5, 2144.8) um, so the final extraction refused the layout
(RCX-0577). The widening is taken back in run 13. After the clock tree, setup was met by +0.02 ns at ss
and hold by +0.10 ns at ff.
