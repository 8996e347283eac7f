.. --------------------------------------------------------------------
.. design_review.rst
.. Findings of the architecture review and their cover
.. --------------------------------------------------------------------

=======================
Design Review Findings
=======================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding was fixed in the plan, and the table below names the test or run that
covers it. R9 and R10 came from a later review of the plan's reset text. Both held for the
design as built, and each was shown by a bench run that failed before the fix. R11 to R13 came
from a review of the constraints, layout scripts, sign-off configurations and run records of
the signed-off design, and each is covered by a run recorded in ``runs/``. R14 onward came from
a review of the 1.2 GHz grade's plan (specification section 13) before its first layout. Their
covers are run 10's routed database re-timed with ``clk`` at 833 ps, cited as run 10's database
timed at 833 ps, and the grade's runs 13 to 15 (``runs/11_fast_grade.rst``), in which each of
them passed. The grade's drop stayed under 3% (2.58% on VSS), so the grid remedy of R17 was not
needed. Bench runs are named by their plusargs (``tb/schio_tb.sv``).

R23 to R30 came from a review of the grade's power recovery (specification section 14), by one
reviewer with only the requirements, the plan and the grade's limits. Their covers are the runs
of the recovery, from run 19 on (``runs/14_power_recovery.rst``), and the checks named.

R31 to R41 came from a review of release 1.3's plan (specification sections 15 to 17: the
grade's spare cells, the eight-iteration revision and its metal-only ECO), by one reviewer with
only the requirements, that plan, the interface change and the grade's limits. Their covers are
run 27 (the grade with spares, ``runs/16_spare_cells.rst``), run 29 (the revision,
``runs/17_metal_eco.rst``), runs 34 and 35 (the revision's power at eight iterations,
``runs/19_revision_deep_power.rst``) and the checks named. The revision's bench runs are those of
``designs/schio_fast_metal.json``.

R42 to R49 came from a review of the compact derivative's plan (specification section 18), by one
reviewer with only the requirements and that plan. Their covers are the derivative's attempts,
runs 36 to 42 (``runs/20_compact_floorplan.rst``), its sign-off in the release, runs 47 and 53
(``runs/21_release_1_4.rst``), and the checks named.

R50 to R56 came from a review of the plan for release 1.5 (specification section 19: the drop at
every setting and bump phase and the revision's supply change), by one reviewer with only the
requirements and that plan. Their covers are the grade's runs at its deepest setting
(``runs/22_deepest_setting.rst``), the revision's supply attempts
(``runs/23_revision_supply.rst``), the phase sweeps (``runs/24_bump_phase.rst``) and the
checks named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A core reset alone after beat 600 of a frame. The parser restarts inside the packet and
       can take a symbol beat whose top byte equals a type code as a header, then a slot
       beat as a configuration.
     - high
     - ``s_last`` added to the stream. The front-end side marks each packet's first beat,
       the FIFO carries both marks (66 bits), and the parser resynchronizes on a marked
       beat after any reset. Packets of the wrong length are dropped whole.
     - bench run ``test=parser_reset`` (core reset after beat 600 of a frame whose later
       beats are shaped as a configuration packet), ``test=malformed`` (unknown type, short and long frames,
       short and long configuration packets)
   * - R2
     - ``m_valid`` = 1 and ``m_ready`` = 0 when the core reset asserts. A closed clock gate
       keeps the output bank through the reset, and the downstream takes a stale beat.
     - high
     - The enable of every clock gate in front of a bank with a reset includes its domain's
       reset, and the reset synchronizers are never gated.
     - bench run ``test=core_reset`` (reset asserted while the output is stalled), and the
       four-state reset check in the simulator, started from that state
   * - R3
     - ``rst_n`` falls. The core side is in reset after two ``clk`` edges, but the front end
       sees it later and accepts beats that are then erased. A short ``fe_rst_n`` pulse can
       reset the read pointer without the write pointer.
     - medium
     - Either pin lowers ``s_ready`` before the core side enters reset, the write side is
       released after the read side, and a reset lasts at least three cycles of the slower
       clock. The first form of this fix, asynchronous assertion, was replaced under R9.
     - bench runs ``test=core_reset`` and ``test=fe_reset`` (each reset alone in
       mid-traffic, no beat accepted during reset, a beat offered in the first cycle after
       release)
   * - R4
     - A schedule at 650 cycles per iteration gives 2,048 + 5,200 + 96 = 7,344 cycles,
       above 7,248, before exchange fills and decoder drains. Write-back of layer n also
       overlaps the reads of layer n+2.
     - medium
     - Separate budget lines for fills, drains and read-out, an iteration cap of 615
       cycles, and the scoreboard ordering against every pending write.
     - the model's frame count (``model/schio_model.py``), and the bench figure
       ``FIGURE frame_cycles`` of ``test=workload`` against the goal of 7,248
   * - R5
     - The west column would hold 84 + 42 + 42 = 168 um of macros against a box height of
       about 163 um.
     - high
     - The LLR RAMs sit side by side at the south-west corner as a pair facing a channel,
       and scan pins use the west edge between the groups.
     - floorplan check ``scripts/check_floorplan.py`` in CI, and the placed layout picture
   * - R6
     - At scale 2.0 an a priori value of +4 counts as +8 in the bit LLR, so every exchange
       after the first feeds back wrongly weighted extrinsics.
     - high
     - Slot metrics are scaled before the max* trees. A priori values and the correction
       table stay in LLR units, and the quantizer acts on the tree difference.
     - directed model test with a non-unit scale and non-zero a priori values against
       hand-computed values (``model/test_model.py``), and the bench's ``alt`` set at
       scale 1.5 in ``test=config``
   * - R7
     - 32 layers of weight 13 with a dual-diagonal parity part put more pairs of layers on
       shared block columns than the 496 pairs that exist, so the base matrix cannot be
       free of 4-cycles.
     - medium
     - The lifted graph has no 4-cycles (the circulant shift condition), and layer pairs
       that share two columns are handled by the schedule.
     - the 4-cycle check of ``model/gen_code.py``, seen to fail on a matrix with a 4-cycle
       (``model/test_model.py``)
   * - R8
     - At D = 2 each LLR RAM reads on one cycle parity. An even latency from read to
       write-back puts a write on a read cycle of the same single-port RAM.
     - medium
     - The latency from LLR read to LLR write is odd.
     - assertions in the RAM wrappers that no single-port RAM sees a read and a write
       request in one cycle, active in every bench run
   * - R9
     - Either pin lowered ``s_ready`` through the reset synchronizers' asynchronous clear, so
       ``s_ready`` could fall just before an ``fe_clk`` edge. The sender could then see the
       beat with ``s_last`` accepted while the packet marking did not, and a frame sent after
       the reset would get no first mark. Because a core reset also restarted the marking, a
       sender that continued a packet cut by ``rst_n`` had its next beat marked as a header, so
       two remaining symbol beats could be applied as a configuration.
     - high
     - Both pins are sampled on ``fe_clk`` by two-flop synchronizers, ``s_ready`` falls on an
       edge, and the core side enters reset only after ``s_ready`` is low, through a request
       held until the core side answers. Only the front-end reset restarts the packet
       marking (interface sections 2.5 and 4.1).
     - bench check that ``s_ready`` and the ``m_*`` outputs change only on their clock's
       edges (every run), ``test=reset_sweep`` (core reset at 24 offsets in the ``fe_clk``
       period while a beat with ``s_last`` is offered) and ``test=core_lure``, both failing
       on the former RTL, the crossing check of the sign-off command, and the four-state
       check with a reset of the shortest length
   * - R10
     - The plan did not say what the sender does after ``fe_rst_n``. A sender that continued
       a cut frame after the reset would have its next symbol beat marked as a header, and
       two remaining beats could be applied as a configuration.
     - medium
     - The sender is reset by ``fe_rst_n``, holds ``s_valid`` low while it is low and starts
       with a header afterwards, never continuing a cut packet (interface section 4.3 and
       integration notes section 4). The block cannot tell a continued packet from a new one.
     - ``test=fe_lure`` (front-end reset with two symbol beats of a frame left, shaped as a
       legal configuration, and a sender that follows the rule)
   * - R11
     - Shift mode kept the functional crossing exceptions, so ``fe_clk`` and ``clk`` were
       timed as asynchronous. The tester drives both clocks from one edge, and the turn of
       chain 0 from ``fe_clk`` to ``clk`` registers through its lockup latch was never timed
       for hold.
     - medium
     - ``constraints/schio_shift.sdc`` creates both clocks from one 10 ns waveform, in phase,
       and times them as related. Hold is false only from ``fe_clk`` to the D pins of the
       FIFO's and handshake's receiving registers, which capture ``scan_in`` during shift,
       and from the reset pins, which the tester holds high.
     - the sign-off command's slack check in mode ``shift`` at SS and FF, the lockup latch
       and scan port figures of run 9 (``runs/08_closure_review.rst``), and the scan shift
       simulation through every chain with both clocks from one edge
   * - R12
     - The ECO's sign-off held only pins and outline to the frozen layout, so a moved cell,
       a changed register or a rebuilt clock tree would have passed unseen by the command.
     - medium
     - The ``[frozen]`` table of ``signoff/schio_eco.toml`` keeps logic, placement, clock
       tree, pin order, ports, pins and outline, with no exception. The ECO locks every frozen
       cell and keeps each swapped cell's corner, and the retired cells' Liberty is read so
       that in-place swaps count as sizes.
     - the sign-off command's ``frozen`` check on the ECO, and ``eco_check`` with its bad
       case for the 90% figure and the banned-instance count
   * - R13
     - Two margins of the frozen design rested on one change. Static drop on VSS was 2.95%
       against 3% at the variable-to-check register files in the south-east corner, and the
       layer turnaround kept +53.6 ps against its 40 ps floor.
     - medium
     - The VSS bumps stand 25 um east of the VDD ones, so the east end has no VSS bump
       column and draws VSS sideways along M8. M8 and M9 straps now stand on a 5.76 um pitch
       in place of 8.64 um. The turnaround had lost its slack to hold padding for the register
       files' 50 ps input hold, placed ahead of the lanes' minimum update. Every SRAM input that
       shares its net now gets a buffer of its own before hold repair, so the padding lands on
       that branch.
     - the sign-off command's ``ir`` check and ``make decoder_slack`` in run 9
       (``runs/08_closure_review.rst``)
   * - R14
     - Section 13.5 started from run 9's delays on the original kit, +41.1 - 76 = -34.9 ps on the
       worst path and +33.5 ps on the layer turnaround. The grade is built on the updated kit,
       which run 10 had already measured on the same layout (+36.7 ps), and ``decoder_slack``
       had not been run on that database, so the turnaround's loss to the raised capacitance
       was unknown.
     - medium
     - Section 13.5 is restated from run 10's database timed at 833 ps. The worst path, a
       demapper max* stage, has -45.3 ps, so closure must gain at least 45.3 ps, not 35. The
       minimum loop has +170.3 ps and the turnaround +16.8 ps, 23.2 ps short of its floor on a
       lane's ``q`` to ``min2`` path of 13 cells, mostly RVT, with the capture clock 44 ps early.
       The levers of section 13.2 are planned on that path.
     - ``decoder_slack`` on run 10's database timed at 833 ps, and on the grade's routed layout
   * - R15
     - The grade's limits name ``kit = "asap7"`` and its sign-off row named only the level, so
       the grade could pass on the installed kit's extraction, without the 15% higher M1 to M5
       capacitance. No check counted banned masters or SLVT sequential cells in the grade,
       because ``eco_check`` covers only the ECO.
     - medium
     - ``signoff/schio_fast.toml`` reads the derived kit's Liberty, LEF, GDS and extraction
       rules from ``build/kit``, and the flow reads its layer RC. ``slvt_check`` on the grade
       also counts the masters of the kit derivation's banned list, SLVT sequential cells
       included, and fails on any. Section 13.7 lists it.
     - ``slvt_check`` at the grade's settings with its bad case ``banned_check_bad``, and the
       sign-off command on ``signoff/schio_fast.toml``
   * - R16
     - The power estimate of 89.1 mW kept run 9's cell count, while the utilization window
       allows about 526 um2 (5.7%) more cell area and repair adds cells after placement.
       Scaled by that area the block draws 94.1 mW (+15.5%), VSS drop reaches about 2.77%,
       and the 14% of current left before 3% shrinks to about 8%.
     - medium
     - The dynamic power is also scaled by the growth that the window allows (567 um2, 5.8%),
       repair included, which gives 89.1 to 94.1 mW and a VSS drop of 2.63% to 2.77%. No
       headroom is claimed. The drop is measured on the grade's first routed layout before
       closure continues.
     - the sign-off's power and drop checks on the grade's first routed layout
   * - R17
     - Above 3% drop, section 13.4 strengthened M5 to M8 over the east end, where the decoder
       band's wire-bound paths (lanes, shifters, the 192-bit posterior path) run under the
       notch. It was decided by the drop check after routing, which would force placement
       again, although the east end draws VSS sideways along M8 from bumps 30 um west.
     - medium
     - The first remedy is more M8 strap and M7 to M8 via area over the east end, which costs
       no signal tracks. M5 to M7 stay as released where the decoder band runs, and M9 stays,
       because its straps are the abstract's supply pins. The choice is made from the drop of
       the grade's first routed layout.
     - the sign-off's drop check on the grade's first routed layout
   * - R18
     - Section 9 sets the 40 ps decoder floor because the kit update would raise M1 to M5
       capacitance later. The grade has that capacitance in its extraction from the start, so
       the floor turned the turnaround's +33.5 ps into a shortfall without a reason, at the cost
       of SLVT budget and hold margin.
     - low
     - The floor is kept at 833 ps with a reason written anew in section 13.5: the SRAMs'
       typical-only views, whose derated delays are estimates, and the difference between the
       flow's extraction and the sign-off's, 10.6 ps on the turnaround in run 7.
     - ``decoder_slack`` on the grade's routed layout
   * - R19
     - Hold was quoted at FF only, although it is signed off at SS and FF and lower-Vt swaps
       gain the most at 0.63 V. The write-back stage into the posterior register files (T+9
       to T+10) carries the padding for the SRAMs' 50 ps input hold and also loses 76 ps,
       although the plan said that the padding stays off the turnaround.
     - low
     - Section 13.6 quotes SS hold too, +21.6 ps in run 9 and +21.7 ps in run 10. Every stage
       report of the grade gives hold at SS and FF, and hold is repaired after each setup
       repair. The write-back entry of ``decoder_slack`` reports that stage's setup slack at
       833 ps with the padding in place.
     - the sign-off's hold check at SS and FF, the stage reports, and the write-back entry of
       ``decoder_slack``
   * - R20
     - 5% of 833 ps is 41.65 ps, and section 13.1 gave the placement setup gate as 42 ps,
       rounded the loose way. Release 1.0 had rounded 45.45 ps down to 45 ps.
     - low
     - The placement and global-route gate is 5% of the period, 41.65 ps, which the routing
       stage computes from the clock's period.
     - the routing stage's setup gate on the grade's global routes
   * - R21
     - Section 11 gives 48.6% at first placement (48.0% from the balance), while section 13.7
       used run 9's 48.7% and called about 520 um2 5% when it is 5.7%. The window was held
       only at first placement, and the plan said nothing if synthesis at 833 ps added more,
       although the outline cannot change.
     - low
     - Section 11's figures are the one baseline, 48.0% at floorplan and 48.6% at first
       placement, which leave 567 um2, about 6% of the synthesized cells with scan. The
       floorplan stage prints the grade's figure, ``check_floorplan`` holds 46% to 50% at first
       placement, and a miss is entered in ``signoff/pending``, because the outline is the
       released one.
     - the floorplan stage's utilization figure and ``check_floorplan`` on the grade's first
       placement
   * - R22
     - Section 13.1 shrank only the FIFO and reset-pin bounds, and section 9 called the FIFO
       the only crossing. The handshake crossings of section 6.2 (``core_hold`` to ``reset``,
       ``handshake`` to ``read_reset_q``, ``read_reset_q`` to ``read_reset_seen``) were not
       named. Synchronizers on ``clk`` lose 76 ps of resolution time while sampling 9% more
       often, and no MTBF was stated.
     - low
     - The functional constraints bound every path between ``fe_clk`` and ``clk``, in both
       directions, to one core period with no hold check, so the handshake crossings are
       bounded as the FIFO pointers are. Section 13.1 lists them, with the reset pins at
       833 ps in ``func`` and 10,000 ps in ``shift``. The kit gives no metastability data, so
       no MTBF is given. The resolution time, about 820 ps at 909 ps and 745 ps at 833 ps, is
       stated as a comparison.
     - the crossing check and the slack check of the sign-off command in mode ``func`` at
       833 ps
   * - R23
     - The levers' ranges gave 4.3 to 5.3 mW against the 5.23 mW needed, so the low end left the
       grade at 84.2 mW. Step 2 claimed up to 1.1 mW while all hold buffers drew 1.04 mW.
     - high
     - Step 2's range is 0.8 to 1.0 mW, the duties behind step 1 are given exactly, and step 5
       (clock gates from register enables) is added, for 4.6 to 5.7 mW. Step 1's measured gain
       (2.85 mW, run 19) sets what steps 2 to 5 must give, and all of them were tried. Together
       they reached 84.4 mW, so the goal stays open in ``signoff/pending``.
     - runs 19 to 23, ``make power_groups`` on runs 18 and 23, and the sign-off's ``power_mw`` of
       the recovered grade (84.4 mW against the goal of 83.3 mW, still missed)
   * - R24
     - Step 1 changes the RTL after its freeze, so the frozen design that the ECO starts from is
       rebuilt with a new netlist, placement and tree, and release 1.0's ECO figures and views
       no longer describe it.
     - high
     - None to the plan's direction. The release asks that an RTL change be carried by all
       three levels, so that they sign off on one RTL, and forbids a patch for the grade alone.
       ``schio`` is rebuilt on the new RTL, the ECO script runs unchanged on its database, and
       both sign off again with their views rebuilt and committed. Release 1.0's layouts stay
       those of its own commit.
     - ``make eco_check`` on the rebuilt frozen design (99.98% of cells kept), and the sign-off
       of all three levels on the new RTL
   * - R25
     - Setting a class's hold margin to its measured gap leaves no guard at FF. Release 1.1's
       worst FF hold (+12.4 ps) had already lost 7.6 ps between estimate and extraction, and
       the reorder rewires every scan input, so release 1.1's gaps do not carry over.
     - medium
     - Each hold repair's margin is the largest FF gap of its endpoint class, measured after the
       reorder, plus 3 ps.
     - ``scripts/hold_gaps.tcl`` on the reordered layout (register paths at most 10 ps), and
       the sign-off's hold of at least 0 at FF and SS in both modes (+7.8 ps at FF, run 23)
   * - R26
     - The power figure counts each macro twice, once by its Liberty power and once by the
       limits' figure for the drop analysis, and the 33.37 mW of the second part is beyond any
       lever.
     - medium
     - Section 14.1 states how the figure is formed, and the breakdown shows the two parts
       apart. The goal and the limits stay as locked. From release 1.3 the locked goal holds
       the slice's power, ``power_mw`` less the 33.37 mW.
     - ``make power_groups``, which fails unless its groups add up to the sign-off's figure,
       and run 27, in which ``slice_power_mw`` is 51.08 mW against 83.3 mW
   * - R27
     - A tree rebuilt by step 3 after step 2 had ordered the chains by leaf would part
       neighbours again, and step 2's gain shows only after the hold repair on global routes.
     - medium
     - The tree is built first with step 3's settings, the chains are reordered on it, and
       hold repair runs after. Step 2 is judged by the hold buffer count after global routing.
     - 13,623 of 14,409 shift links within one clock leaf, and 2,343 hold buffers in run 23
       against run 15's 12,374
   * - R28
     - Downsizing on estimates can take a path below 0 at sign-off (a 10.6 ps gap turns +5 ps
       into -5.6 ps) or the turnaround below its floor, and resized registers move the clock
       arrival.
     - medium
     - Step 4 keeps a setup margin equal to the largest measured gap between its estimate and
       extraction, and leaves the decoder loop and turnaround paths, the SRAM input buffers and
       the registers alone.
     - the step's branch build (0.07 mW gained, turnaround +40.2 ps on the flow's extraction),
       after which the step was left out of the flow
   * - R29
     - The scan shift simulation still passes on chains that are unbalanced or end on a
       synchronizer's first stage, and the flop counts of sections 6.3 and 14.1 disagree.
     - low
     - ``check_floorplan_routed`` traces the reordered chains in the routed layout (ends, lengths
       within one, every scan flop on a chain), the sign-off's crossing check fails a chain that
       ends on a first stage, and section 14.1 counts all 14,416 flops.
     - ``check_floorplan_routed`` and the crossing check on the recovered grade, and
       ``check_floorplan_bad``
   * - R30
     - With the two ports of a register file on separate gates, a read of the address written
       at the same edge can return the new data, while section 4 promised the old.
     - low
     - Section 4 now rules such a read out, and each register file wrapper asserts it.
     - the locked testbench with the assertion in place, and ``regfile_collision_check_bad``,
       in which a colliding read fails the assertion
   * - R31
     - Eight iterations with four exchanges take 15,600 cycles a frame, so 24 slices carry
       5.7 Gb/s, not the 10 Gb/s link. One slice stalled by ``s_ready`` holds up the
       round-robin distributor.
     - high
     - Section 16.2 and the integration notes give the rate of each setting and the limit of
       three iterations at four exchanges for the full link rate. The deeper settings serve
       frames in deep fades at a lower frame rate, as the revision intends, and the goal of
       7,248 cycles binds the default configuration.
     - the revision's run ``+test=iterations``, which holds each interval at 5 to 8 iterations
       to the model's (10,608 to 15,600 cycles), and ``bench_frame_cycles`` of 5,616 in run 29
   * - R32
     - The setting of the reach (45 um) exceeds the 39 um that section 15.3 derives. A cell
       45 um from an island, patched by an x1 spare, runs a 90 um detour of 154 ps against a
       budget of 129 ps.
     - high
     - The reach is 39 um in the settings, the spare stage and the floorplan check.
     - run 27, farthest gate or register 26.4 um from an island, and ``spares_check_bad``
   * - R33
     - The plan accepted the ECO on frozen, equivalence and timing alone, leaving out DRC,
       LVS, electrical limits, drop, power, the bench, coverage, mutants, crossings and the
       own scripts. Power and drop were measured only at the default configuration.
     - high
     - ``schio-fast-metal`` passed the whole sign-off with the grade's limits (run 29), and
       ``make metal_signoff`` adds the grade's own checks on the ECO's layout, the views and
       models, the revision's model, vectors and bench, and the patch's proofs. The level's
       power and drop are taken from the bench's sustained run at eight iterations after each
       of four exchanges: 92.94 mW (slice 59.57 mW), and 3.27% on VSS against the limit of 3%,
       which is open in ``signoff/pending`` with the settings that stay within it in the
       integration notes, section 6.
     - run 29, ``make metal_signoff``, run 34 at eight iterations and run 35 at five to seven
       iterations and with the ``deep`` and ``alt`` sets
   * - R34
     - The detour budget charges only a spare-driven wire, not the base driver of the first
       leg, the load that a tap adds to its net, or the slow edge at the far end.
     - medium
     - The reach only plans the islands. The patch's paths are timed after routing with
       extracted wires, which charges all three, and the sign-off times every path.
     - the patch path report of run 29: at least +166 ps of setup at SS and +133 ps of hold at
       FF through every patch net
   * - R35
     - K-means follows density, so sparse edge logic such as the parser near the notch can
       lie beyond the reach.
     - medium
     - The stage adds an island at the farthest gate or register until all lie within the
       reach less 6 um, fails if the reach is missed after legalization, and the floorplan
       check holds the placed and the routed grade to it.
     - run 27 (no island needed adding, 26.4 um at most), ``check_floorplan_spares`` in CI
       and ``check_floorplan_routed``
   * - R36
     - The control paths' slack behind the reach was measured on release 1.2's layout, which
       has no spares.
     - medium
     - The classes were timed again on run 27's layout. Their least slack, 124.1 ps, allows a
       reach of 37.6 um, which the built islands meet.
     - ``make fast_path_classes STAGE=final`` on run 27's layout, section 15.3
   * - R37
     - A patch found from one hand-picked pin and cut at nets of the same name can miss a
       changed endpoint or take a wrong cut.
     - medium
     - Every endpoint of the two syntheses is compared, each proved equal but the one changed.
       Each cut net is proved equal to its base net, the patched base is proved equal at
       every endpoint, and the ECO's routed netlist is proved equal to the patched RTL. Base
       nets are named by the pins that drive them.
     - ``metal_compare`` and its bad case, ``metal_patch_check`` and its bad case,
       ``metal_equivalence``, and the sign-off's equiv and rtl checks in run 29
   * - R38
     - If the scheduler's iteration count were 2 bits wide, 5 to 8 iterations would never end
       a run and the slice would hang.
     - medium
     - Section 16.1 states that ``iteration`` and ``frame_iterations`` are 3 bits and compared
       in 3 bits, and lists every reader of the stored value.
     - the revision's runs at 5 to 8 iterations on the RTL and on the routed netlist, and a
       core reset during an eight-iteration frame in ``+test=iterations_config``
   * - R39
     - Spare flops are neither dont_touch nor fixed, a used spare flop would be unscanned, and
       each TIELO drives 29 inputs.
     - low
     - Every spare is locked in place after the spare stage. The zero nets are dont_touch, and
       the flops stay free of dont_touch because the tree builder refuses such a flop. The
       revision uses no spare flop, and section 17 states what a used one would cost in scan.
     - run 27: spares in place at routing, 0 slew or capacitance misses
   * - R40
     - The reach was said to suit any spare, but an XOR2 or XNOR2 fits the budget only up to
       48 um, and two capacitances were rounded wrongly.
     - low
     - Section 15.3 limits the XOR2 and XNOR2 to gates of their own island, and the ECO keeps
       an XOR spare and the gates that it drives in one island. The table is corrected.
     - run 29, whose XNOR2 spare drives a NAND2 of its own island, where run 28's drove one
       36 um away
   * - R41
     - The plan did not say why the change is metal-only, when release 1.3 rebuilds the
       grade's base layers anyway.
     - low
     - Release 1.3's base, the grade with spares, is signed off first as ``schio-fast``, and the
       revision is an ECO on that frozen base, as on a part whose base layers are made.
     - run 27, then run 29 with the frozen check against run 27's layout
   * - R42
     - The plan's drop estimate mixed two distances and left out the block's own rise. Worked
       consistently it gives VSS 3.7% on the default workload and 4.3% at eight iterations,
       against 3%.
     - high
     - The first routed layout was measured before closure went on. It read 3.33% on VSS on
       the default workload, at the east variable-to-check file, 46 to 55 um from the nearest
       VSS bumps. The derivative's grid has M6 and M7 straps at a third of the released pitch
       and 2 um M8 straps (section 18.4).
     - runs 37 to 41, and run 47 at eight iterations
   * - R43
     - The feed points assume that each slice's origin lies on the 50 um bump grid. In a row of
       257.04 um slices on one grid, most slices see the bumps shifted, and some lose a bump
       column near the east end.
     - medium
     - The bumps of each slice belong to the top level. The integration notes (section 7) state
       that the slice was signed off with its feed points at its own origin, as the released
       slice was, whose width is not a multiple of 50 um either, and that a top with one bump
       grid over the row must repeat the drop analysis at its own alignment.
     - ``power_sources_check_compact`` holds the configuration to the model at the slice's
       origin. Release 1.5 swept the shifted alignments (run 69, ``runs/24_bump_phase.rst``),
       and integration notes section 8 gives the bump map and the phases to avoid.
   * - R44
     - The spare budget at 909 ps was taken as 200 ps, where section 18.6's own reasoning gives
       about 140 ps. A reach of 39 um needs 129.5 ps.
     - medium
     - Section 18.5 takes the budget from the routed layout's least control class, the
       scheduler at 129.4 ps, which meets the reach of 39 um within 0.1 ps by that fit. The
       farthest logic cell stands 24.3 um from an island, and its detour of 48.6 um needs
       about 75 ps. The reach setting is kept.
     - ``make compact_path_classes STAGE=final`` on run 41's layout, and the spare rules of
       the floorplan check in run 47
   * - R45
     - Two of the exchange unit's clock gates stood in the soft channels of the first two
       posteriors, and none of the plan's check changes cleared them.
     - medium
     - The band guard of the tree and routing stages now moves every clock gate that clocks
       registers out of a band, as the floorplan check has it. The released layouts have no
       such gate in a band and are unchanged.
     - ``check_floorplan_routed`` on the derivative, 0 violations in run 47
   * - R46
     - The requirements' starting utilization of 48% cannot hold in 80% of the box, and the plan
       moved the check's window with no stated exception.
     - medium
     - Section 18.1 states the exception and its cause. The area goal of the derivative fixes a
       core of 32,136 um2, and the netlist with its macros fills 61.0% of it at first placement.
       The derivative's floorplan check holds 59% to 63% at first placement, and the released
       levels keep 46% to 50%.
     - ``check_floorplan`` on the derivative's first placement (61.0%), and the same window
       rejecting the grade's first placement (48.9%)
   * - R47
     - The keep-out edge was compared in floating point, so abutting cells were counted inside.
     - low
     - The check counts an overlap only beyond 0.1 nm, a tenth of a database unit, so an
       overlap of one unit still fails.
     - ``keepout_edge_check``: a gate moved 1 nm into a keep-out of the level's first
       placement is rejected and the abutting gate passes, on ``schio`` and ``schio-compact``
       (runs 54 and 58, CI)
   * - R48
     - The check record read, the only decoder net group that grows, lies outside
       ``decoder_slack``'s groups, and its slack was not given.
     - low
     - The path classes report it with the check memory. Their worst setup slack on the routed
       derivative is +141.9 ps at SS, and that of the decoder lanes that it feeds +87.4 ps,
       both above the 40 ps floor of the decoder groups.
     - ``make compact_path_classes STAGE=final`` on run 41's layout
   * - R49
     - The balance table used another L core area (32,090 um2) than the floorplan check
       (32,136 um2).
     - low
     - Section 18.1 uses the floorplan check's figure throughout.
     - the floorplan check's printed core area in run 47
   * - R50
     - The choice of attempt and the sign-off looked at the origin alone. The grade at four
       iterations after four exchanges passes at 2.96% there, but the fit gives 3.8% where a
       VDD column has just left the outline, and the plan took attempt C only if B failed at
       the origin.
     - high
     - Section 19.4 chooses the attempt on the worst phase. The sweep covers every level's
       grid at its deepest setting, and each phase above 3% that no attempt closes is named in
       the README's known weaknesses and in the integration notes with its figure. The sweep
       is an analysis that ``make signoff`` does not run, so the misses are not rows of
       ``signoff/pending``.
     - the sweeps of ``runs/24_bump_phase.rst``
   * - R51
     - The slice takes the whole 3% with ideal sources at its pads, so the receiver's bump and
       wiring have no share. At 2.96% the grade leaves 0.2 mV, about 21 mOhm for each VSS
       bump path at 9.7 mA.
     - high
     - Section 19.6 states that the slice's limit of 3% is its share with ideal sources at the
       pads, and the integration notes give the receiver the slice's measured drop at each
       phase, against which the receiver's own share is set. The limit is the
       specification's and is not changed.
     - integration notes section 8, with the figures of runs 59 to 63 and the sweeps
   * - R52
     - The predictions of A and B did not follow the fit. A took its saving from the unscaled
       distance term (3.10% against 3.05%), and B took the derivative's step from 4.32 to
       2.88 um (0.35 points) where the revision's step from 8.64 to 2.88 um removes about
       1.1 points.
     - medium
     - Section 19.4 gives 3.05% and 2.0% at the origin. A measured 3.02% and B 2.11%.
     - the revision's attempts A and B at the origin (``runs/23_revision_supply.rst``)
   * - R53
     - The sweep's grid misses the worst phases. The feed points are fixed straps, so the drop
       is constant in x between events and jumps at them. The worst VDD interval of the
       released outline (4.72 to 6.96 um, 47.7 um from the worst point) lies between grid
       points, and the one-row band in y is worst at its edges, not at dy = 25 um.
     - medium
     - ``power_sources.py --intervals`` lists the x intervals, and the sweep adds one phase
       inside each rail's worst interval at the band's edges, (5.8, 32.9) and (32.4, 32.9) um
       on the released outline and four phases on the derivative.
     - the sweeps of ``runs/24_bump_phase.rst``, and ``power_sources_check_bad``, which sees
       a phase outside one pitch rejected
   * - R54
     - The pad model drops a bump that crosses the outline, although in an abutted row it
       lands on both slices, and a row pitch cannot be chosen, because abutted slices stand
       at their own width. Only the array's x offset and the row's y phase are free.
     - medium
     - Section 19.2 keeps the sign-off's pessimistic model and says so, and
       ``power_sources.py --crossing`` also feeds the straps under a crossing pad's inside
       part. The integration notes give the phases that hold under each model, and the
       landing of crossing bumps that the receiver must provide.
     - the sweep's runs with ``--crossing`` in ``runs/24_bump_phase.rst``
   * - R55
     - B and C reroute signal nets, but ``--only power,ir`` runs no timing, routing, DRC, LVS
       or frozen check, and a clock wire on M6 or M7 under a new strap would have to move.
     - medium
     - The chosen attempt is signed off whole. The rerouted nets keep the clock nets fixed,
       and the attempt's record gives their count, the overflow and setup and hold before and
       after.
     - the revision's attempt B with its checks (``runs/23_revision_supply.rst``) and its
       sign-off in the release
   * - R56
     - The plan said every level but the derivative exceeds 3% while its table gave ``schio``
       2.9%, and section 18.4 put the VDD column at 275 um over the files, which lie 2 to
       10 um east of it.
     - low
     - Both are corrected. ``schio`` at the default is 3.0% at the farthest column by the
       fit.
     - the text of sections 18.4 and 19.3
