Run 11: routed and filled, with repair on extracted wires
=========================================================

What was run
------------

Run 10's flow with the supply pins laid anew on the cut met5 straps, and with the router's routed repair after
detailed routing (three rounds at most, hold margin 0.10 ns, on the flow's nominal extraction rules).
The full sign-off run was started on this database and its GDS.

Results
-------

=========================  ==========  ==========  ==============  ==============
                           Placement   Clock tree  Global route    Final, extr.
=========================  ==========  ==========  ==============  ==============
Setup, ss (core_clk)       +0.24 ns    +0.11 ns    -3.89 ns        0.00 ns
Recovery, ss               +0.54 ns    +0.61 ns    -0.68 ns        +0.05 ns
Setup TNS, ss              0.00 ns                                 0.00 ns
Hold, ss                   +0.14 ns    +0.31 ns    +0.46 ns        +0.45 ns
Hold, ff                               +0.10 ns    +0.07 ns        +0.13 ns
=========================  ==========  ==========  ==============  ==============

Global routing left 4,333 tracks of overflow after the first route and 3,513 after repair and the
second route (1.8% of the die above capacity, worst 131% at (2443, 2194) um). Antenna repair found 1,186
violations and added 291 diodes, 120 repeaters and 103 load gates; the detailed route then cured the
rest, and check_antennas found none. Detailed routing took 81 s of wall time and ended with no
violation, and so did the check after the repair on extracted wires.

At ss, with the final extraction, the core_clk registers see 3.96 to 4.90 ns of clock latency and the
axil_clk registers 4.11 to 4.64 ns; at ff 1.49 to 1.84 ns and 1.55 to 1.96 ns. The tree's own limits,
4.0 ns of insertion and 0.6 ns of skew, are missed at ss.

Utilization is 53.54% without padding (pass). The rule report fails on three counts: 2,507 clock-branch
shapes on met1 or met2 (761 branch nets), 565 padding sites taken by hold buffers and antenna diodes that
the repairs placed without the padding, and 7,242 met4 shapes within 0.45 um of a reserved track's
centre, almost all via pads and short patches of signal nets that reach a little way into the 0.3 um
blockage of the track.

Stage times on 8 threads: floorplan 25 s, placement 1 min 30 s, clock tree 1 min 45 s, routing 4 min
9 s, repair, fill and extraction 1 min 28 s, GDS merge 50 s.
