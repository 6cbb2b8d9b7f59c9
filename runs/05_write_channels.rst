Run 05: write channels kept free of logic
=========================================

Cause
-----

The placer put the coefficient read-back mux (gates such as ``_30846_`` at (806, 22) um) at the core edge
in the 50 um write channel between two banks, midway between the coefficient read registers of the four
lanes of a row. Its buses then ran along the core edge across the banks, where met1 and met3 have no
capacity.

Fix
---

A soft placement blockage covers each of the four write channels, so that the placer keeps logic out of
them and the read-back mux settles in the middle band.

Result
------

======================  ===============  ===============
Placement, ss, func     Run 04           Run 05
======================  ===============  ===============
WNS                     -0.75 ns         0.00 ns
TNS                     -34.08 ns        0.00 ns
Worst hold              +0.14 ns         +0.14 ns
Global route overflow   28,902 tracks    21,844 tracks
(30 rounds, no tree)
Edges short of tracks   5,551            238
======================  ===============  ===============

Region densities after global placement
---------------------------------------

=============  ======  ==========  ==========  =======
Zone           Cells   Cell um2    Free um2    Density
=============  ======  ==========  ==========  =======
lane_0         8158    92626       169104      54.8%
lane_1         8069    91801       175901      52.2%
lane_2         8233    92173       180260      51.1%
lane_3         8206    92167       183384      50.3%
lane_4         8166    92050       182328      50.5%
lane_5         8240    92182       179318      51.4%
lane_6         8095    92047       175023      52.6%
lane_7         8251    93251       168543      55.3%
canceller      2905    41854       103865      40.3%
west_column    2760    7555        183858      4.1%
middle_band    63644   517848      1800260     28.8%
rows_between   3014    6923        254888      2.7%
=============  ======  ==========  ==========  =======

The overflow left lies in the lower ends of lanes 5 and 6 and the upper ends of lanes 1 and 2, where the
two lanes of a pair stand side by side, and at the canceller.
