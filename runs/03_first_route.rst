Run 03: first clock tree and global route
=========================================

Cause
-----

This round took the placement of run 02 through the clock tree, repair behind the tree and global routing,
to see what the later stages find.

Result
------

Behind the tree, with the constraints sourced again and both corners loaded, setup and hold were met: worst
setup slack 0.00 ns at ss and worst hold slack +0.10 ns at ff.

The tree missed its own limits. At ss the core_clk registers saw 4.63 to 6.02 ns of latency, so 1.39 ns of
skew against 0.6 ns and an insertion delay 2 ns over the 4.0 ns limit. The axil_clk tree came out 1.5 ns
earlier than core_clk, and seven buffers at its port brought its mean arrival to the core clock's.

Global routing did not converge: 156,741 tracks of overflow after the first routes and 50,637 after 100
rounds. The overflow lay at the south bank row between x = 400 and 1,000 um, over the banks of lanes 7
and 6, at the inner ends of the paired lane regions (lanes 1 and 2, 5 and 6) and in the compact canceller
region. The nets there were mostly the coefficient read-back mux, whose gates the placer had put into the
write channel between two banks at the core edge, so that the read buses crossed the banks, where
horizontal layers have no room.

Fix
---

Runs 04 and 05.
