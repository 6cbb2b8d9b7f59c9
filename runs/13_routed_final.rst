Run 13: routed database of the committed flow
=============================================

What was run
------------

Run 12's flow with the reserved-track blockages back at the track's own width (0.3 um). This is the flow
as it stands in the repository. It was built in a separate build folder, since the full sign-off run of
run 11 was still reading the main one. The full sign-off has not been run on this database.

Results
-------

=========================  ==========  ==========  ==============
                           Placement   Clock tree  Final, extr.
=========================  ==========  ==========  ==============
Setup, ss (core_clk)       +0.21 ns    +0.02 ns    +0.22 ns
Recovery, ss                           +0.05 ns    +0.11 ns
Setup TNS, ss              0.00 ns                 0.00 ns
Hold, ss                                           +0.52 ns
Hold, ff                               +0.10 ns    +0.14 ns
=========================  ==========  ==========  ==============

The final figures use the flow's nominal extraction rules. On run 11 the sign-off extraction read setup
0.14 ns and recovery 0.24 ns worse than these rules did at ss; the routed repair now keeps 0.20 ns of
setup margin for that.

Global routing left 3,636 tracks of overflow (1.6% of the die above capacity). Detailed routing and the
check after the routed repair found no violation. Utilization is 53.82% without padding (pass).

The rule report: rule 1, 38 shapes on met1 or met2 on 1,031 clock branch nets (2,507 in run 11); rule 2,
no padding site taken (565 in run 11); rule 3, 7,850 met4 shapes within 0.45 um of a reserved track's
centre, still open. These are via pads and short patches that the router lets reach into the
blockages; neither a 0.3 um nor a 0.9 um blockage keeps them out.

Holding the clock branches to met3 and met4 made the tree slower. At ss the core_clk registers see
4.43 to 5.49 ns (4.78 to 5.36 ns for axil_clk), against 3.96 to 4.90 ns in run 11; at ff 1.71 to 2.16 ns.
Insertion (4.0 ns) and skew (0.6 ns) stay missed at ss.
