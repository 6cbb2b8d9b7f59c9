Shamal-PCC design review findings
=================================

The plan was reviewed before design work by reading the requirements and
the plan alone, working concrete cases through it. A second reading of the
plan later added DR-12 to DR-16. DR-17 was found in the first runs of
the whole design. DR-19 to DR-23 come from a review of the block power
monitor of release 1.1, made on its specification and a draft of its RTL
before the ECO patch was written, apart from the work that wrote them.
DR-24 was found in the first ECO layouts. DR-26 to DR-28 come from a
review of release 2.0's power plan (the specification's section Power
plan), made by a reader who had not written it, on the plan, the
specification and release 1.1's power figures, before any measure was laid
out. Each row gives the failing case, its
severity, the change made, and the bench run or flow check that covers it.
Bench runs are named by their ``+test=`` argument (see
*Shamal-PCC verification*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The update for tap ``k`` met the lane's fetch of another tap when the
       reference lead was not a multiple of 32 cycles, so a converged tap
       was written into the wrong place.
     - critical
     - One free-running slot counter paces every unit. Lanes and engines
       use one tap order, so the delta meets the fetch at a fixed offset.
     - ``lead_phases`` (all 32 lead phases, stalls, working pages read
       back); lane assertion on the delta's tap index
   * - DR-2
     - Two composites accepted 2 cycles apart gave two errors that one
       engine mixed, and a block's first taps were not cleared.
     - major
     - Composite accepts are at least 32 cycles apart, and errors wait in a
       two-entry queue tagged with their sample index.
     - ``stalls``
   * - DR-3
     - The step was normalized by the power of the current block, while
       lane 7 uses samples up to 255 older. A level step or a mute gave a
       far too large step.
     - major
     - The power of the regressors that the segment used, a floor on
       ``EPS``, and no update below ``POWER_FLOOR``.
     - ``power_steps``
   * - DR-4
     - The cubic interpolator overshoots 12 bits (2559 for a full-scale
       quarter-rate tone at half a sample).
     - major
     - ``x_d`` is 13 bits through histories, multipliers and power sums.
     - ``interp``
   * - DR-5
     - A reset of one domain alone broke the AXI4-Lite hand-off: a
       handshake after the core entered reset, a read with no response, a
       response with no request.
     - critical
     - Each domain gets a synchronised copy of the other's reset. Ready
       outputs fall at once on an AXI reset and from the third
       ``axil_clk`` edge after a core reset falls, every accepted request
       gets one response, and the hand-off registers take synchronous
       resets only.
     - ``resets``, ``axi``
   * - DR-6
     - Reads of window and history entries never written since reset
       returned power-up contents in gate-level runs.
     - major
     - Written-entry counts, and negative indices read as zero.
     - ``unwritten`` on RTL and netlists from random memory
   * - DR-7
     - Raising the delay with a full window read entries that new reference
       samples had already overwritten.
     - major
     - The reference is held off 64 entries behind the oldest needed entry,
       and a larger rise of the delay is clamped.
     - ``delay_steps``
   * - DR-8
     - In R0 or MX every SRAM has met4 pins on reserved met4 tracks.
     - critical
     - Every macro is turned R90 or R270 at a computed x phase.
     - floorplan check of macro pins and ring vias against reserved tracks
   * - DR-9
     - The clock-layer rule flagged every correct clock net, because clock
       cell pins need met1 and met2 vias.
     - major
     - The rule allows met1 and met2 only for the via stack and pin access
       within 1 um of a cell pin. The router left 78 longer stubs in run
       17, where signal wires held the met3 tracks over a clock pin, and
       pin-to-pin jumpers between abutting padding buffers. The ECO stage
       routes such clock nets first on cleared tracks and moves a cell
       that rerouting can't clear (runs 18 to 20).
     - rule report on the routed database (run 20 and the release run
       21: no fault); the ECO stage's own count in ``5_3_eco.log``
   * - DR-10
     - An empty padding site breaks the nwell spacing rule, so the padding
       rule could not pass on a clean database.
     - major
     - Padding sites hold only fill, decap or tap cells, filled after
       routing.
     - rule report on the filled database
   * - DR-11
     - The middle band was filled to about 76% while the lane bands stayed
       near 33%.
     - major
     - Region densities are derived from the synthesized area and held
       under about 60%, and the accumulator banks may spread into the rows.
     - region densities after global placement in ``runs/``
   * - DR-12
     - One active-page bit per lane cannot serve four sets: after a swap in
       set 0, set 1 was read from a page never loaded.
     - major
     - Four page bits per lane, and each update and swap tagged with its
       set.
     - ``sets``
   * - DR-13
     - An asynchronous reset assertion reached the hand-off registers as
       data, so part of a hand-off could be captured.
     - major
     - Resets that reach the hand-off registers and the ready outputs are
       asserted and released on the using clock. The core logic enters a
       core reset only once every request that the slave took is done.
     - ``resets`` (each core cycle of a transfer)
   * - DR-14
     - A core-only reset withdrew a B or R response already offered.
     - major
     - A core reset holds only the ready outputs low. An offered response
       is held until taken.
     - ``resets``
   * - DR-15
     - The coefficient banks kept power-up contents, while the model starts
       from zero.
     - major
     - All banks are cleared through port 0 after every core reset, with
       the streams held off.
     - ``zeroing`` on netlists from random memory
   * - DR-16
     - A delay clamp that checked the stored entries made the output depend
       on how far the reference had run ahead.
     - major
     - One running limit computed by sample index serves both the
       reference hold-off and the delay clamp.
     - ``delay_steps``
   * - DR-17
     - With room for two estimates, a composite accepted in the first ten
       cycles of a slot found its estimate missing, since the take of
       ``n + 2`` waited for the accept of ``n``.
     - major
     - Three samples may be outstanding and the canceller queues three
       estimates.
     - ``workload`` and ``lead_phases`` with no late sample
   * - DR-18
     - The kit's SRAM macros draw met4 inside their outlines, over the
       reserved tracks that cross them. In the layouts of run 15 and run
       17, 580 of the 835 reserved tracks have met4 within the keep-out
       inside an SRAM, and only 255 are free over the block's whole height.
       No orientation or x position frees them. Turned (W, E, FW, FE),
       each macro blocks every reserved track through its outline at each
       of the 736 x phases on the 5 nm grid, in its abstract and in the
       kit's GDS alike. Unturned (N, S, FN, FS), the GDS would leave up to
       54 tracks free over a 256x32 macro and 73 over a 512x32 macro, but
       at least 28 and 26 signal pins then stand on a reserved track at
       every phase, which DR-8 rules out.
     - major
     - None in the block, since the macro layouts are the kit's. The
       abstract keeps each of those tracks obstructed over the SRAM, and
       the integration notes tell the chip to cross the SRAM columns on
       met5 or to go round them. The rule report prints the SRAM figure on
       a line of its own as not met. The chip's yield rule needs a
       decision for blocks with kit SRAMs.
     - the views' read-back, ``make check-views`` (release run 21), the
       rule report's SRAM line (runs 17, 20 and 21),
       ``flow/scripts/sram_tracks.py`` and the tests
       ``test_rule_report_sram`` and ``test_sram_tracks``
   * - DR-19
     - The draft squared a 12-bit operand and added a 30-bit sum in one
       cycle each. Built as a ripple adder and a plain array, the square
       missed the slow corner by 3.3 ns and the sum by 14.8 ns in an open
       synthesis of the monitor alone, and an ECO can only size new
       cells.
     - critical
     - No change of structure. The project's synthesis builds the
       monitor with a worst slack of +2.78 ns at the slow corner (wires
       not counted). The ECO's timing and the sign-off run are the proof.
     - the ECO flow's timing reports and the sign-off slack check on the
       ECO layout (release 1.1 record)
   * - DR-20
     - The ECO adds cells to a fixed outline. Release 1.0 stands at
       55.35% against a band that ends at 55.5%, so about 9,900 um2 of
       cells are free, while the draft monitor and its repeaters came to
       an estimated 14,000 to 16,000 um2.
     - major
     - The operand register was dropped (the squarer reads the
       canceller's registers through the select) and the monitor has 150
       flops, 7,679 um2 at synthesis. What the ECO adds is measured, and a
       miss of the band is listed with its figure.
     - ``checks/utilization.py`` on the ECO layout (release 1.1 record)
   * - DR-21
     - The two 30-bit sums (and their tag) run about 2.3 mm from the
       monitor at the east edge to the register file, through the band
       that held most of release 1.0's global-routing overflow.
     - major
     - The nets start at registers and end at the read select and the
       held register, so each path is a wire and one select. A single read
       bus selected at the monitor was weighed and not taken, since its
       select would come from the AXI side and cross the block twice in
       one core cycle. The release 1.1 ECO first routed only its changed
       nets, incrementally. That left 5,239 tracks of global-route
       overflow where the lanes' buses meet the canceller and 557 router
       violations, so the ECO took the wires off all 46,754 signal nets
       and routed them again (``flow/eco1_route.tcl`` at ``b7914f4``).
       The full reroute cost the port timing (up to 0.769 ns at ss on
       ``scan_in[2]`` in the views), the core clock skew (0.422 to
       0.564 ns at ss) and 5,720 um2 of repair cells (run 23), which took the
       utilization to 55.62%. Release 2.0 builds the monitor natively.
     - the ECO flow's global-route overflow, router DRC and setup slack
       from ``u_power`` to ``u_regs`` (run 25); release 2.0's global
       route and congestion map (release 2.0 record)
   * - DR-22
     - A read pair carried no block identity. A core reset between the
       two reads gave a ``CLEAN_POWER`` of 0 and a false perfect
       cancellation, and two polls in one block counted the same block
       twice.
     - major
     - Both registers carry a 2-bit block tag (1, 2, 3, 1 and so on, 0
       before the first block after a core reset), copied with the
       cleaned sum. Firmware takes a pair only with equal tags that are
       not 0.
     - bench run ``power`` (core reset between the reads, reads in one
       block, tags on every block of ``workload``)
   * - DR-23
     - The reset X check names the units whose flops have a reset, so it
       stopped on the monitor's flops in the patched RTL.
     - minor
     - The specification names the monitor's reset (the canceller's
       copy), and the check takes a further unit for a configuration that
       adds one.
     - ``checks/reset_xcheck.py`` on release 1.0's RTL and on the
       patched RTL (``make check-reset-eco1``)
   * - DR-24
     - In the first ECO layouts the monitor stood about 1.3 mm from the
       canceller, and the sums' first-sample select read the canceller's
       ``err_idx`` ahead of the 30-bit adder (-0.31 ns at ss). The
       squarer's operand select and the squarer then took the whole
       cycle, closed only with the squarer's clock 0.2 ns late.
     - major
     - The monitor registers the sample's place in the block (first and
       last) when ``err_valid`` is set, so the adder starts at local
       registers. The cycle behaviour is unchanged.
     - every bench run's block sums on the patched RTL, the ECO flow's
       timing and the sign-off slack check, and ``checks/clock_report.py``
       on the ECO layout (release 1.1 record)
   * - DR-25
     - With the select ahead of the squarer, the path from the
       monitor's step register and the canceller's registers through the
       squarer took the whole cycle at ss and closed only with the
       squarer's registers clocked 0.2 ns late, which took the skew to
       0.680 ns (run 22). Picked by AND-OR of the step bits with no
       operand register, the squarer was 7.8 ns deep and missed by 1.3 ns.
       The block registers' single gate had 62 registers and the latest
       new tree.
     - major
     - An operand register takes each component in the cycle before its
       square, the first in the cycle of ``err_valid``, so the squarer
       starts at a register beside it. The sums are added a cycle later
       and the block registers take the cleaned sum from the adder, so
       they still change at the edge that ends cycle ``t + 5``. The
       block registers have one gate for each sum. The ECO clocks the
       operand register's gate 0.15 ns before the release registers' mean
       and the running sums' gates 0.15 ns after it, within the skew
       limit (ECO rounds 13 to 16 in run 23's record, 17 to 20 in run
       25's). Release 2.0 synthesizes and places the monitor with the
       rest of the block and closes without these offsets (runs 26 and
       34).
     - bench runs ``power`` (reads against the block end) and ``depth``
       on the patched RTL, the ECO flow's timing, the sign-off slack check
       and ``checks/clock_report.py`` on the ECO layout (release 1.1
       record)
   * - DR-26
     - The plan counted the four history sub-rings of M2 as about 8,000
       um2. Counted by cell, the 4:1 fetch select and three 26-bit tail
       selects come to about 1,720 um2 a lane, 13,800 um2 in all (0.21
       points), while release 1.1 already stood at 55.62% against the
       55.5% end of the band. Run 28, with M1 and four sub-rings, ended at
       55.69% before any spare cell.
     - major
     - Two halves of 16 and 15 entries, with one 2:1 fetch select and one
       tail select, about 600 um2 a lane. Each history flop is clocked in
       17 of 32 cycles, for about 23 mW in place of 37. The plan states
       each measure's area and the utilization that results.
     - the lane unit bench (fetch check against a plain shift register,
       ``+bad_order`` must fail), the bench runs, ``checks/utilization.py``
       and the power figure on release 2.0's layout (release 2.0 record)
   * - DR-27
     - A bench run that resets the core after traffic writes no
       coefficients, and one that writes coefficients resets only at power
       up, so no top-level run shows a history left uncleared after a core
       reset. A mutant that drops a clearing term of a sub-ring's gate or
       tail select passes every run of the locked bench.
     - major
     - The lane unit bench resets the lanes in mid-run after 50 slots of
       samples, loads non-zero coefficients after the clearing and checks
       every partial sum against its model, whose history is cleared by
       the reset. The top-level bench is locked for this release, so a
       survivor of the sign-off command's draw in the clearing logic is
       listed with this reason.
     - lane unit bench (``core reset in mid-run``), the sign-off mutant
       check (release 2.0 record)
   * - DR-28
     - The plan said that the SRAM clock gate adds a cell ahead of each
       SRAM clock pin, which the tree builder balances. Worked at ss, the
       gate's 0.33 to 0.36 ns on the latest SRAM pins (3.65 ns in release
       1.1) gives about 0.68 ns of skew, and the trunk's pads can only
       delay the other 25,000 sinks.
     - major
     - The clock trunk hangs each gate from its region's tap, in place of
       the buffer that drove the SRAM pin alone, so the gate's delay takes
       the place of that buffer's. The plan says so, and the clock report
       runs at every corner on the first layout with the gates: 0.400 ns
       of skew and 3.561 ns of insertion at ss on the flow's extraction
       (run 27).
     - ``checks/clock_report.py`` on run 27's and release 2.0's layouts, the
       sign-off clocks and slack checks (release 2.0 record)
