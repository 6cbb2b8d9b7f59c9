Run 28: four gated sub-rings in the lanes' history (M2, first form)
===================================================================

What was run
------------

Commit ``fadadbe``, run 27's RTL with the lanes' history ring split into
four gated sub-rings of 8, 8, 8 and 7 entries, was built with ``make gds``
in an empty folder and its power judged with ``signoff run
signoff/shamal_pcc.toml --only power``. ``checks/utilization.py`` ran on
the final DEF.

Results
-------

::

   flow, final:   setup +0.24 ns (ss), hold +0.09 ns (ff)
   global route:  5,423 tracks over the adjusted capacity; router: 0 violations
   [utilization] standard cells      99925 cells, 1301112 um2
   [utilization] utilization         55.69% (target 55% +- 0.50)
   figures: power_mw=298.21

The four sub-rings took 37.6 mW off run 27's figure (registers 118.58 to
90.00 mW, clock tree 64.60 to 55.90 mW), as the plan expected, but the
utilization rose to 55.69% before any spare cell, out of the band.

Decision
--------

The review of the power plan had counted the sub-rings' selects at about
13,800 um2 (design review finding DR-26). Commit ``f2757b3`` splits the
ring into two halves instead, with about 600 um2 a lane, for about 23 mW.
