Run 10: first complete route
============================

What was run
------------

The placement of run 09 went through the clock tree, global routing with repair, antenna repair, detailed
routing, fill and an extraction with the flow's own rules (one nominal rule set for both corners).

Results
-------

=========================  ==========  ==========  ==============  ==============
                           Placement   Clock tree  Global route    Extracted
=========================  ==========  ==========  ==============  ==============
Setup, ss (core_clk)       +0.24 ns    +0.18 ns    -1.64 ns        +0.26 ns
Recovery, ss               +0.54 ns    +0.33 ns    -0.91 ns        +1.82 ns
Hold, ff                   +0.14 ns    +0.10 ns    +0.08 ns        -0.22 ns
Hold, ss                                           +0.27 ns        -0.37 ns
Hold TNS                                                           -26.31 ns
=========================  ==========  ==========  ==============  ==============

The release of the regions also cured the clock tree. The core_clk tree now reaches its registers in
3.99 to 4.38 ns by the tree builder's estimate (4.00 to 4.62 ns at ss with derates in the timer), with
a largest register slew of 0.20 ns, against 4.45 to 5.68 ns and 0.40 ns in run 07, where the regions had
pushed tree buffers out of the lanes. Eight buffers at the axil_clk port bring its mean arrival to
4.51 ns against 4.52 ns for core_clk. At ff the registers see 1.47 to 1.86 ns.

Global routing ended with 4,907 tracks of overflow (2.4% of the die above capacity), and 5,460 after the
repair and the second route. Antenna repair found 1,233 violations on the global routes and added 251
diodes, 121 repeaters and 63 load gates; check_antennas found none after detailed routing. Detailed
routing ended in 1 minute 8 s of wall time with 132 violations, all on met5 in the supply grid: 121 supply
pins without metal under them and 11 spacing markers between VDD and VSS. Both came from the grid's met5
pins, which still covered the stretches of met5 strap that the macro supply script cuts back over each
macro.

Own checks on the final DEF: utilization 53.32% (pass). The rule report failed: 2,401 shapes of 761 clock
nets above the leaf level lie on met1 or met2 farther than 1 um from a pin (short nets from a clock gate
to the first buffer behind it, routed inside one gcell), and 7,546 met4 shapes lie within 0.45 um of a
reserved track's centre, though the tracks carry routing blockages.

Fixes for run 11
----------------

* The supply pins are laid anew on the met5 straps as cut.
* Timing is repaired on extracted wires after detailed routing (the router's routed repair, with the hold
  margin of the flow), and the changes are routed before fill.
