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
the signed-off design, and each is covered by a run recorded in ``runs/``. Bench runs are
named by their plusargs (``tb/schio_tb.sv``).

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
     - Every clock gate's enable includes its domain's reset, and the reset synchronizers
       are never gated.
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
