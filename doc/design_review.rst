MWI design review
=================

The architecture plan was reviewed before design work from the requirements
and the plan alone. Each row gives a failing case that was shown, its
severity, the fix now in the specification or the interface document, and
the test or run that covers it. R1 to R12 come from the first round on the
plan, S1 to S4 from a second round on the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Plain output credits with a 16-entry buffer: one cycle of
       ``coord_tready`` low leaves one extra beat buffered for the rest of
       the frame, so latency grows by one at each such cycle (8, 9, 10, ...)
     - serious
     - ``coord_tready`` registered at the port, one issue slot removed per
       stalled cycle, output buffer of L + 1 entries, L fixed at 7
       (interface, Back-pressure)
     - bench runs ``test=backpressure`` and ``test=bilinear``: every
       ``coord_tvalid`` explained by an issue sequence with L = 7 and a slot
       removed after each stalled cycle, at most 8 beats buffered, no beat
       lost or repeated
   * - R2
     - Configuration after row 99 of a 1920 x 1080 frame at S = 8: line 776
       needs row 100, which sits behind the waiting configuration, so the
       block hangs; a dropped short row or a fabric-only reset ends alike
     - serious
     - short rows padded, long rows cut, a started frame completed with its
       last complete row repeated, then the new configuration (interface,
       Error flags)
     - bench runs ``test=errors`` and ``test=reset_fab``, each ending with a
       bit-exact next frame
   * - R3
     - A fabric-only reset clears the write pointer (Gray 01011 to 00000)
       while the read side runs, which can capture 01001 and pop a stale
       word; ``rst_n`` alone lets the fabric side accept beats that are then
       wiped
     - serious
     - each reset reaches the other side through a synchroniser; the
       pointers are never seen out of order by a running side; commits are
       delayed 3 cycles and cancelled by the fabric reset (interface,
       Resets)
     - bench runs ``test=reset_fab``, ``test=reset_clk`` and
       ``test=reset_both``: 8 assertion phases each over a ``fab_clk``
       period in mid-traffic, at the minimum lengths, access in the first
       cycle after each; unit bench ``rx_tb`` over 40 seeds; the 24 runs
       ``test=reset_random`` from a random start state (section Resets from a
       random start state); the ``grid_tready`` window after every release
   * - R4
     - With the pass-through on ``rst_n``, an N-cycle reset loses N + 2 ISP
       beats, although ``pt_in`` has no ready
     - serious
     - pass-through stages on no reset (specification, Pass-through)
     - every bench run checks ``pt_out`` against ``pt_in`` every cycle,
       through both resets in the three reset runs
   * - R5
     - North row B0 B1 B2 P0 spanned 71% of the width and the lanes east of
       x = 1,510 um were at 94% utilization while the west held 26%
     - serious
     - north B0 B1 P0 B2, south B3 B4 P1, lanes from x = 800 um to the east
       edge between and beyond the macro rows
     - placement run: density map and layout picture (runs); for the
       compact derivative's outline, whose north row spans 78% of the core
       width, the density by region and the placement picture of runs
       ``compact-2`` and ``compact-5`` (runs, compact derivative)
   * - R6
     - 256x48 read access of 5.57 ns at the slow corner leaves 0.15 ns after
       derate, uncertainty and setup
     - serious
     - read data straight into a capture register at the pins, SRAM clock
       pins clocked early by a planned amount set in the clock-tree script
     - clock-tree stage report: slow-corner setup of every read-data
       register and hold of every SRAM input (runs)
   * - R7
     - At S = 32 a column serves 8 beats; counted from the SRAM read, the
       last beat leaves 15 cycles later
     - serious
     - the intermediate-row read of a beat is its issue cycle, in which its
       four columns are read from the window registers (specification,
       Window and issue)
     - every bench run checks L; netlist simulation of the bilinear and
       bicubic runs on the routed netlist of the layout handed over
       (``make netlist-latency``; release 1.0: ``route-6``, runs, netlist
       checks; release 1.1: run ``signoff-8``)
   * - R8
     - Claim: output budgets include the clock insertion delay
     - not a fault as stated
     - budgets count from the mean clock arrival; output registers and stage
       2 are placed near their pins
     - sign-off ``clocks`` check of port registers
   * - R9
     - The frame turn was given as under 1,000 cycles
     - minor
     - stated as about 1,500 cycles, since frames do not overlap in the
       banks (specification, Banks)
     - bench run ``test=workload`` measures within a frame only;
       ``test=config_wait`` checks that a configuration waits for the frame
   * - R10
     - A tile's box leaves about 15 lines after its first coordinates
     - minor
     - stated in the interface document and the integration notes
     - bench checks boxes after their tiles
   * - R11
     - Shift would pulse the domain resets through the reset synchronisers
     - minor
     - ``test_mode`` bypasses the reset synchronisers
     - scan flush test (``make scan-flush``) shifts every chain with
       ``test_mode`` = 1
   * - R12
     - W a multiple of 4, at least 64, and H at least 16 are not stated by
       the requirements
     - minor
     - stated as rules of this block in the interface document; open with
       the customer
     - bench run ``test=errors`` (frame size out of range)
   * - S1
     - A receiver that holds ``coord_tready`` low until it sees valid: every
       issue slot is skipped, ``coord_tvalid`` never rises, and both sides
       wait
     - serious
     - a slot is removed only after a cycle with ``coord_tvalid`` high and
       ``coord_tready`` low
     - bench run ``test=ready_after_valid``
   * - S2
     - A one-domain reset clears flops that feed running logic of the other
       domain at any instant (parser outputs into the bank writer;
       ``grid_tready`` on ``rst_n``)
     - serious
     - each reset's assertion reaches the other domain through a
       synchroniser and clears there on the local clock; commit delay with
       cancel
     - bench runs ``test=reset_fab``, ``test=reset_clk``,
       ``test=reset_both``; unit bench ``rx_tb`` (resets at 0.5 ns steps
       over 60 rounds); ``test=reset_random``, each reset alone at its
       minimum length while the other domain runs, from a random state of
       its own domain
   * - S3
     - After a fabric reset, rows of a lost configuration are taken under
       the old one, or the tail of a frame as a new frame
     - serious
     - after either reset, beats are dropped until a valid configuration
       packet, whose first beat carries a marker and whose length is checked
     - bench runs ``test=errors`` (missing marker, early and late
       ``grid_tlast``, one-beat header) and ``test=reset_fab``
   * - S4
     - Frame completion has no row to repeat when the first row never
       completed
     - serious
     - a frame is started once row 0 is complete; a fabric reset before
       that discards it with ``err_flags[6]``. A configuration cannot meet a
       pending frame, since a row packet always completes at its
       ``grid_tlast``
     - bench run ``test=reset_fab`` (settled case with bit 6) and
       ``test=errors`` (configuration right behind row 0 gives bit 2)

Resets from a random start state
--------------------------------

The runs ``test=reset_random,start=S,seed=N`` cover the requirement that the
resets be tested at their minimum length, alone and together, from a random
start state. ``make test`` builds the bench a second time with every variable
of the design, its latches and its SRAM words set to a random value at time
zero, drawn from the seed N (the simulator's unique initialisation), and runs
the case ``reset_random`` in three orders S for the seeds 1 to 8: 24 runs.

- Both resets start high, and both clocks run for 40 to 50 ns on the random
  state.
- The resets then come at their minimum lengths, ``rst_n`` 100 ns and
  ``fab_rst_n`` 60 ns. They are asserted together (``both``), ``rst_n`` and
  400 ns later ``fab_rst_n`` (``clk_fab``), or ``fab_rst_n`` and then ``rst_n``
  (``fab_clk``). In the last two orders the first reset meets a random state
  in both domains, and the second meets a random state in its own domain while
  the other domain runs.
- The first configuration beat is offered in the first cycle after the last
  release. Two frames, with a configuration change between them, are checked
  against the reference model, with the pass-through, ``err_flags`` and the
  ``grid_tready`` window, as in the other runs.

The design's own assertions are off until the last release, since they hold
only from a reset on. A domain also clears itself when its reset synchroniser
starts with a 0 in either stage. In seeds 4, 5 and 7 both synchronisers start
released, so there the resets under test meet the whole random state (read
off the simulation at time zero).

All 24 runs pass (``make test`` at commit 008d9cc, 35 runs in about 5 s and
20 s with both builds). The orders ``clk_fab`` and ``fab_clk`` never hold both
resets low together, so the FIFO pointers keep their random values; the read
side's discard brings them together, and these runs pass although the
interface asks for both resets together at power-up.

The run fails on a bad start. These runs of the same bench (built as by ``make
test``, with ``+start=none`` or shorter lengths through ``+start_rst_n_ps`` and
``+start_fab_rst_n_ps``) are no part of ``make test``:

.. list-table::
   :header-rows: 1

   * - start
     - reset lengths (``rst_n``, ``fab_rst_n``)
     - seeds 1 to 8
   * - no reset
     - none
     - fail in seeds 4, 5 and 7, where the first box is
       ``ffffffffffffffff`` from the random state; the other five pass,
       since a synchroniser that starts at 0 clears its domain
   * - ``fab_clk``
     - 1 ns and 1 ns, or 10 ns and 10 ns
     - fail in all 8. ``grid_tready`` rises at the first ``fab_clk`` edge
       after the ``rst_n`` release while the compute side still discards, the
       configuration beat taken then is lost, and the coordinates differ from
       the model
   * - ``both``
     - 1 ns and 1 ns
     - fail in seed 7, where ``bbox_valid`` drops before its box is taken
   * - ``clk_fab``
     - 1 ns and 1 ns, or 10 ns and 10 ns
     - pass
   * - all three
     - 30 ns and 20 ns, or 50 ns and 30 ns
     - pass

So the minimum lengths have margin when the resets meet an idle stream;
the longest reset that failed was 10 ns of ``rst_n``.

Surviving mutants
-----------------

The whole sign-off at commit 1193af5 left 4 of 30 mutants alive (14, 17, 103
and 110).
After the ``grid_tready`` window check, the mutants group (``signoff run
signoff/mwi.toml --only mutants`` at commit 1cbcdd6) catches 17 and leaves 14,
103 and 110, so 29 of 30 over all modules and 18 of 20 in control logic. No port
can show the other three, as follows; ``make mutant-proofs`` repeats the runs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - outcome
   * - 17
     - ``u_rx.u_fab_reset_sync.stage1`` never reset
     - caught. The first stage keeps its 1 through a fabric reset, so the
       fabric side leaves reset one ``fab_clk`` edge early and
       ``grid_tready`` rises at edge 6 after a release of ``fab_rst_n``,
       before the window of the interface (section Ready after a reset).
       The bench fails at the first fabric reset of ``test=reset_fab`` and
       ``test=reset_both`` (shown on a copy of the RTL), and the mutants
       group names ``test=reset_both,seed=9`` as the run that caught it.
       The latest end fails as well on a copy of the RTL with two more
       stages in the reset synchroniser: ``grid_tready`` is still low at
       edge 8 at the power-up of ``test=workload`` and at the fabric resets
       of ``test=reset_fab`` and ``test=reset_both``.
   * - 14
     - ``u_bank_ctl.g_bank[1].u_sram.read_q`` loads ``men`` instead of
       ``men & ~we``, so the read data register also captures after a write
     - no port shows it, shown by simulation
   * - 103
     - ``u_window.idle`` without its term ``!prefetch_wanted``
     - no port shows it, proved
   * - 110
     - kernel register 7 (``u_config.g_kernel[7]``) loads on every kernel
       beat, not on beat 8 alone
     - no port shows it, proved

The clock gates of release 1.1 (specification, section RTL freeze) changed
the text of the RTL, and the mutants group (``signoff run signoff/mwi.toml
--only lock,design,bench,coverage,mutants`` at commit a772810) draws the same
three survivors as 14, 106 and 111, where 106 is mutant 103 above and 111 is
mutant 110; it catches 29 of 30 over all modules and 18 of 20 in control
logic, and proves equivalent a gate enable stuck at 1 of the new gates.
``make mutant-proofs`` names the proofs by the new numbers.

Release 1.1 changes no part of the plan that the review worked through: the
pipeline and its latency, the memories, the clocks, modes and resets, the
port budgets and the floorplan stay as they were. Its new clock gates follow
the plan's rule of a gate for each register bank with an enable, and the
clock tree, reset tree, port buffers and repair margins are steps of the
flow. No new review round was therefore run; the changed units were covered
by the bench, the unit benches of the lane and the window's read side, the
equivalence check and the sign-off run ``signoff-8``.

Release 1.2 adds a second grade of the block with the compute clock at
5.555 ns (180 MHz). It builds from the same RTL, so the pipeline, its
latency, the memories, the modes, resets and the floorplan stay as the review
worked them through. What the period changes was recomputed: the lane stages
against their budgets at 5.555 ns (specification, section Stage budgets,
from sign-off timing of release 1.1's layout at that period), the
pass-through stage, which keeps 2.27 ns after its 3.1 ns budget and the
uncertainty, and the crossings' bound of one period. No register stage
moves between units and no unit's stage count changes, so no new review
round was run; the grade is covered by its own sign-off runs and the
project's checks on its layout (runs, the 180 MHz grade).

Release 1.3 adds the compact derivative: the 160 MHz grade's netlist in a die
10% smaller, with the same constraints and port budgets. It moves no register
stage and no unit, and it keeps the plan's floorplan: the same SRAM rows in
the same order, the standard-cell band across the whole width, the
pass-through stages in their regions and the pins in the same order on the
same edges. The findings that bear on an outline were worked through again
on its layout. R5: the north row now spans 78% of the core width, and the
placement of runs ``compact-2`` and ``compact-5`` holds the free rows at 64 to
66% in each third of the width. R6: the SRAM read paths keep +0.188 ns at placement, and every
read-data register passes sign-off. R8: stage 2 and the output registers
stay near their pins, which the floorplan check and sign-off's ``clocks``
check hold. No new review round was run; the derivative is covered by its
own sign-off runs and the project's checks on its layout (runs, compact
derivative).

Release 1.4 adds spare cells to every layout and a metal-only ECO
procedure (specification, Spare cells and ECOs). Before the first run the
plan got one round of review by reading, against the requirements, the
floorplan and the released layouts' DEFs and Liberty, in three passes:
ordinary operation, limits and mode changes, and budgets. P1 to P7 are
serious; each has a run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - A state bit added behind a lane's result gate (32 flip-flops, four
       leaves of 8) finds no leaf with a free pin: 113 of the 170 gated
       branches have every leaf at the fanout limit of 8, and the nearest
       free leaf of the ungated clock is 659 um away
     - serious
     - A spare flip-flop joins the nearest leaf of its clock and gate with
       fewer than 8 pins; behind a full gate it joins the gate's output net
       one level up, and the ECO's timing step must show its paths met. The
       leaves were not rebuilt at 7 pins, which would cost clock power
       against the 160 MHz grade's 0.96 mW of margin
     - rehearsal ``eco-1`` (an ungated leaf); a fix behind a full gate was
       not run
   * - P2
     - The kernel table's excluded box, taken over all 768 registers, was
       349 x 518 um and left its middle up to 315 um from a cluster, and
       the lane and vertical-pass cells that share it lost their spares
     - serious
     - Only the box between the quartiles of the kernel registers is left
       without clusters
     - spare-cell tables: distance largest and 99th percentile per layout
   * - P3
     - 1 to 2% and 100 um cannot both hold: a perfect hexagonal cover of
       the 3.08 mm2 of rows needs 119 clusters, and a square grid with the
       excluded areas about 165 (2.6%)
     - serious
     - The count is kept near 2% and the distance stated: about 1% of the
       sites lie beyond about 120 um
     - spare-cell tables of the three layouts
   * - P4
     - No step timed the patched layout, and no cell may be added to mend
       it: the release's hold repair used 838 hold cells and 262 delay
       cells, and a cluster had only two buffers
     - serious
     - The ECO stage times both modes and corners on extracted wires and
       stops on a miss; each cluster has a spare delay cell in place of its
       second inverter
     - rehearsal ``eco-1``: slack before and after, and the sign-off
   * - P5
     - Every spare flip-flop fails two own checks: the floorplan check wants
       each scan flip-flop on a chain, and the scan flush counts a
       flip-flop with no clock as unknown
     - serious
     - Both checks take spares by name and tie-off, and the used spares of
       an ECO layout by the patch's list; each was seen failing on a spare
       with a wrong tie-off
     - the own checks of each layout and of the rehearsal
   * - P6
     - The plan said only the touched nets are routed again, but the
       incremental router also moves wires of neighbouring nets and of the
       clock tree
     - serious
     - The record takes the rerouted nets from sign-off's comparison with
       the start, and the whole layout is timed again
     - rehearsal ``eco-1``: ``nets_rerouted`` and the timing step
   * - P7
     - The patch's mapping onto spare kinds had no method and its distance
       no bound; an 11-bit compare needs 11 XNOR cells, one a cluster
     - serious
     - The patch cone is mapped by synthesis with only the spare kinds
       allowed, and a bound in the settings stops the stage beyond it
     - rehearsal ``eco-1``: patch gates by kind and distance
   * - P8
     - 8,693 of 16,125 registers have no reset, so joining every spare
       flip-flop to the compute reset would fail equivalence; the plan also
       said no repair touches constant nets, but 711 repair buffers sit on
       one
     - minor
     - The spare's reset follows the patched netlist; the text is
       corrected
     - sign-off ``equiv`` of the rehearsal
   * - P9
     - Register names carry the synthesized cell type (``$_DFF_PP0_``
       against ``$_DFFE_PP0P_``), so a change that adds an enable renames
       a register
     - minor
     - The patch matches registers without that suffix
     - rehearsal ``eco-1``: every changed register matched
   * - P10
     - A new error case written as the others would add ``err_flags[7]``,
       a port that no metal-only change can add
     - minor
     - A fix adds no port; a new error reports through an existing bit
     - sign-off ``frozen`` (pins, pin order) of the rehearsal
   * - P11
     - The plan called the kernel area the crowded one, but the central
       band runs at 90 to 91% of its horizontal tracks and keeps full-density
       clusters
     - minor
     - Text corrected; the band's overflow is compared with release 1.3
     - spare-cell tables: global-route edges over capacity per layout

Mutant 14. The read data register of a bank feeds only the tap select of the
vertical pass, whose tap registers load on ``valid_q[2]``: two cycles after
the read request of that bank, one cycle after its read data was captured. The
mutant adds a capture one cycle after each write of the bank. It could reach
a tap register only if that write fell in the cycle of a read of the same
bank, and a row is never written into a bank that the vertical pass reads
(specification, section Banks; the assertion in the bank control, checked in
every bench run). ``tests/run_sram_capture_mutant.sh`` runs the 11 bench runs
on a copy of the RTL with the mutation in all five banks, beside a copy of the
read data as the original captures it. All 11 pass, the two differ in 13,819
bank-cycles (in the runs with resets, where the register was cleared while the
SRAM output still held an older word), and the vertical pass samples a bank
whose two copies differ in none of 273,516 bank samples. With the capture
after writes alone (``men & we``), the same script fails, since differing read
data is sampled and every run fails.

Mutant 103. The term is redundant. A line start sets ``prefetch_wanted`` and
also clears ``at_line_start``, which is itself a term of ``idle``. The crossing
into the last cell of a line clears ``prefetch_wanted`` again, and with W at
least 64 and a multiple of 4 every line reaches its last cell through such a
crossing, at or before its last beat. So ``prefetch_wanted`` is never high at
a line start, and the rest of ``idle`` is then low. ``idle`` is read nowhere
inside the window, so the mutated unit holds the same state as the original
under the same inputs. ``tests/formal/run_mutant_proofs.sh`` proves with abc
pdr (26 s) that ``idle`` equals the mutated expression on the window's state
in every reachable state, with the SRAM outputs free and the configuration as
the block gives it. It is valid, has Gx = ceil(W / S) + 3, and stays unchanged
for two cycles before and while the window is not idle (the configuration registers change
only while the block is idle). A control, ``idle`` without its ``pp_full``
term, fails in the same checker (bounded check, 1 s), and a cover run reaches
the crossing into the last cell followed by the next line start in 25 cycles,
so the assumptions leave traffic through the window.

Mutant 110. Every configuration packet that commits writes kernel registers 0
to 7 in order, and beat 8 is the last write. The mutated register 7 also takes
beats 1 to 7, but beat 8 overwrites them before the commit. A packet that ends
early (invalid, fabric or compute reset) leaves no configuration active, and
rows are dropped until a packet commits. A header is taken only while the
block is idle and no frame is open, so the kernel is read, by the vertical
pass and the lanes, only between a commit and the next header. The proof
(k-induction with z3, 1 s) runs the parser with free receiver inputs into the
original and the mutated configuration unit from an equal start, and shows
that register 7 of the two is equal whenever no packet is open, that is from
the commit of a complete packet to the next header. A control, register 7
loaded from beat 7 instead of beat 8, fails in the same checker (bounded
check, 3 s).

Checks of the layout handed over
--------------------------------

``make signoff`` runs the project's own netlist checks on the layout that is
handed over, after the sign-off command, and all pass: release 1.0's run
``route-6`` (commit 10645e8, routed netlist sha256 ``6d551e831330bbc4...``;
runs, netlist checks) and release 1.1's runs ``signoff-8`` and ``signoff-9``
(commits dc4161f and dfd75be, routed netlist sha256
``13f6b9024b3cb75e...``; runs, whole sign-off):

* netlist latency, ``make netlist-latency``: the bilinear, workload
  (bicubic), spacing and back-pressure runs on the routed netlist, L = 7 on
  every beat (R1, R7);
* four-state reset, ``make xcheck``: no control output unknown after both
  resets at their minimum length, on the RTL and on the routed netlist (R2,
  R3, S2);
* scan flush, ``make scan-flush``: a pattern through all 20 chains (R11);
* the mutant proofs, ``make mutant-proofs``, and the bench runs of mutant 14
  (section above).

The random-start runs ``test=reset_random`` are part of ``make test`` and of
CI, on the RTL.

2048-wide derivative (release 1.5)
----------------------------------

Release 1.5 adds the 2048-wide derivative with 512-word memories
(specification, section 2048-wide derivative). One round of review by
reading of the derivative's requirement, before its plan was written, found the
four faults below. Each is serious and is covered by a run or test of the
derivative, named in its row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - W1
     - The 512x32 read takes 6.38 to 6.69 ns at the slow corner over its
       Liberty table, more than the 6.25 ns period. A lead planned at
       1.0 ns came out at 0.88 to 1.42 ns after the released tree (run
       ``route-1``), so a lead planned near the middle of the table leaves
       the SRAM with the shortest lead up to about 0.3 ns short of read
       setup. A longer lead takes the time from the SRAM inputs, where the
       180 MHz grade's worst path already ends (+0.145 ns, from
       ``u_bank_ctl.write_valid`` to ``A_ADDR`` of bank 2)
     - serious
     - The lead is planned on the table's worst read, the capture setup of
       0.33 ns, the derates on the unshared clock branches (up to 0.17 ns)
       and the tree's spread: 1.6 ns in the first plan, which also gave
       each memory its own input registers. The first layouts, with the
       released input structure, showed the inputs holding at the leads
       that the tree gives, and a lead planned at 1.6 ns failing by
       0.00003 ns at a half's ``A_MEN`` where it came out at 1.81 ns
       (``wide-3``). The derivative keeps the released input structure
       and plans 1.4 ns (specification, Read timing of the derivative)
     - runs ``wide-lead16``, ``wide-2``, ``wide-3`` and ``wide-4``: the
       flow's SRAM reports after the tree and on the finished layout, and
       sign-off slack at both corners of each. On ``wide-4`` (whole
       sign-off ``signoff-wide-1``) the leads are 1.41 to 1.62 ns, the
       worst read-data setup +0.26 ns (B2), the worst SRAM input setup
       +0.54 ns, input hold +0.44 ns or more and read-data hold +1.52 ns
       or more at the fast corner
   * - W2
     - W = 1988 to 2048 (32 tiles) and H mod 16 = 1: line H - 1 is the last
       line of a tile row right after the last line of the row above, and
       its first beat waits about 15 cycles until the 32 boxes of that row
       have left. A case marked full-rate then fails the testbench's gap
       check
     - serious
     - The buffer stays at 32 boxes, as the testbench's room model holds.
       The specification states that full rate at 32 tiles also needs
       H mod 16 not 1, and the gap (Box buffer at 32 tiles); the case
       generator does not mark such a frame full-rate, and the integration
       notes say so
     - the derivative's run ``test=spacing``: a near-identity frame of
       2048 x 17 at S = 8 (32 tiles, H mod 16 = 1), not marked full-rate,
       passes on the RTL and in the sign-off's bench and gate-level runs
       (``signoff-wide-1``); marked full-rate, the testbench fails it with
       its gap check (tried once on the case generator's output)
   * - W3
     - W = 2048, bicubic, near-identity grid: the nodes at px = 2048 and
       2048 + S lie past +2047.9375 and are saturated, so the last grid
       cell of each line is off by up to 0.5625, 1.125 and 2.3125 px at
       S = 8, 16 and 32 (the model's kernel table), and by 1/16 px with
       bilinear. The block computes exactly what the model computes from
       those nodes, so no check sees it
     - serious
     - The formats stay. The specification (Columns past the source) and
       the integration notes state the rule for the chip's grid generator
       and the bound
     - the near-identity 2048-wide bicubic frames of the derivative's run
       ``test=spacing``; the case generator records the error of the last
       cell in the cases' notes: 0.5625, 1.125 and 2.3125 px at S = 8, 16
       and 32
   * - W4
     - The model's frame check and the documents change for the derivative.
       The ECO rehearsal's patches apply with no fuzz, stop applying, and
       ``make eco`` in CI and the rehearsal's release sign-off fail
     - serious
     - The patches are brought onto the new sources in the same commit. At
       the released setting the rehearsal's ECO netlist and its frozen
       check against the 160 MHz layout come out as in release 1.4
     - the patches were brought onto the new sources in the commits that
       changed them, and apply with no fuzz; CI's ECO step and the
       rehearsal's release sign-off of release 1.5 run them

Review of the derivative's plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan (specification, section 2048-wide derivative) then got one round of
review by reading, against the derivative's requirement, the requirements and
the plan's first floorplan. Cases were worked through at the frame limits
(W = 64, 1924, 2048 and 2052, H = 16 and 1536, each spacing), through errors,
resets and scan shift, and the budgets were recomputed from the kit's LEF,
Liberty and datasheets, the RTL, the reference model and release 1.4's
records, among them the clock-tree stage reports of runs ``signoff-13``,
``signoff-180-5`` and ``signoff-compact-6``. Nothing was synthesized, placed
or simulated, so the figures of WP1 that rest on release 1.4's clock tree are
estimates. WP1 to WP3 are serious. The last column gives what has since
covered each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - WP1
     - B2's read at the slow corner. In release 1.4's 160 MHz layout the
       root buffer of the tree sits at x 443, y 624 um with its output at
       0.27 ns, the read-data registers of every SRAM are clocked at 2.39
       to 2.43 ns, and an SRAM branch takes about 0.42 ns per mm from its
       tap (0.20 ns on B2's branch of 470 um, 0.68 ns on B0's of 1,620 um).
       The
       derivative's B2 has its clock pin at x 1,860, y 1,222 um, about
       2.0 mm from the root, so no tap gives it more than about 1.3 ns of
       lead, against the 1.46 ns that the plan needs on its shortest lead
       and the 1.6 ns that it plans. A long branch also slows the read.
       B0's read at the end of its branch was timed at 5.41 ns, against
       5.19 to 5.25 ns behind short branches, and at that point of the
       table the 512x32 reads in 6.66 ns. B2 then misses read setup by
       about 0.15 ns. P0's 512x16 (clock pin at x 1,493 um) reaches about
       1.46 ns, which is enough for its faster read
     - serious
     - The plan gives each macro's reachable lead: the clock arrival at its
       strip less the earliest tap and the branch from there. Where that
       is below the macro's read (B2), the plan adds lead that no tap can
       give, for example a fixed delay at the root of the register tree
       below the point where the SRAM branches are tapped (the port
       budgets count from the mean arrival at the registers and do not
       see it), or it places B2 nearer the root. The clock-tree stage
       stops on a macro whose lead stays below its read's need instead of
       keeping the level that came nearest
     - Adopted in part. B2 stays east of P0 and no delay was added at the
       root of the register tree; the stage keeps the level that comes
       nearest, and the SRAM reports and sign-off judge the read. Runs
       ``wide-2`` to ``wide-4``: B2's lead is 1.19 ns after the tree on
       estimated wires (read estimate -0.17 ns) and 1.41 ns after routing,
       where its read keeps +0.22 ns in the flow and +0.26 ns at sign-off
       (``signoff-wide-1``). B2 is the shortest lead of the nine, as the
       finding says
   * - WP2
     - Consecutive reads at the slow corner. The vertical pass reads each
       of its four banks in every cycle of a pass (259 cycles at W = 2048
       and S = 8) and writes a half in every cycle as well.
       The 512x32 read takes 6.27 to 6.69 ns and the 512x16 read 6.14 to
       6.56 ns, so the macro gets its next clock edge 6.25 ns after a read
       that has not yet reached ``A_DOUT``. The kit's datasheet calls the
       macro a one-cycle access and gives no cycle time, and its Liberty
       has no minimum period on ``A_CLK``, only a pulse width of 0.4 ns.
       No timing check and no simulation model of the flow can show an
       access that is cut short
     - serious
     - The plan states that each macro must complete an access in one
       6.25 ns period at the slow corner although its read is longer, and
       the minimum cycle time is measured before the derivative's RTL
       freeze. If it is over 6.25 ns, the macros (fixed by the locked
       macro area) cannot be read in consecutive cycles at the slow
       corner, and the plan changes the read path or the item is listed
       as pending with its figure
     - In part: a transistor-level simulation of the kit's netlists with
       the kit's models (``tests/sram_cycle``, ngspice), at 6.25 ns, writes
       two complementary words and reads them back in three consecutive
       cycles. The 512x16 (whole array, no wire parasitics) returns the
       right word at the capture point (edge + 6.25 + 1.45 ns) at the slow
       corner (1.08 V, 125 C) and the typical one, with access times of
       4.97 and 3.14 ns. The 512x32, with its array cut to the two
       addressed rows and the other cells kept as bit-line load, passes at
       the slow corner with an access of 5.06 ns both without and with an
       estimate of the bit-line and word-line wiring from the macro's
       geometry, and with three times that wiring. The wiring lowers the
       sense amplifier's smallest input differential from 0.70 to 0.58 V
       and leaves the access as it is. At 4.5 ns, with the next edge before the data settle, the
       reads also pass. The accesses are about 80% of the kit's figures:
       the kit has no extracted netlist, and the wires outside the array,
       coupling and mismatch are not simulated. The assumption stays open
   * - WP3
     - The plan gives each half a read flag and a read address register
       that copy window registers and load the same next value. The window
       has no such registers: a half's enable and address are formed in
       the cycle of the read, the enable from the next-line and stream
       reads (the stream read needs the column FIFO's count, which the
       same cycle's issue changes through the prefetch pop) and the
       address by a multiplexer under that enable. A register can hold
       them only if it forms the next cycle's read from this cycle's issue
       decision, or if the read is requested one cycle earlier, which
       moves the next-line window and the full-rate rule Gx + 8 + 5 <=
       W / 4. The plan gives neither, nor a path budget for it. The copies
       also sit in three units (bank control, vertical pass, window),
       while the floorplan script fills a memory's strip with the cells
       under its wrapper (``rdata``, ``read_q``, ``u_capture_gate``). The
       copies are then placed freely, and a copy left beside its unit
       gives B2's ``A_ADDR`` the released path, which misses by about
       0.3 ns at the longest lead
     - serious
     - Each SRAM wrapper registers its own request (memory enable, write
       enable, address) from next-cycle values that the units form, so
       that the registers lie under the wrapper and in its strip, and each
       takes ``rst_n`` with value 0 like the registers it replaces. For a
       half the window forms the next cycle's read from the current
       cycle's issue decision and FIFO pop, and the plan gives that path's
       budget from the window to the strip. An assertion compares each
       registered request in every cycle with the request that the
       released structure forms, and the check that a bank is never
       written and read in one cycle moves to the registered request
     - Not needed: the derivative builds no input copies (W1). Sign-off of
       ``wide-4`` (``signoff-wide-1``) times every SRAM input with the
       released structure: setup +0.54 ns or more, hold +0.44 ns or more
   * - WP4
     - The plan takes the derate loss on the read as at most 0.17 ns, the
       largest seen at leads near 1.0 ns. On all 21 SRAMs of release 1.4's
       clock-tree reports the loss (0.119 to 0.166 ns) is a tenth of the
       register branch's delay below the tap, within about 0.01 ns, and
       that branch is at least the lead plus the SRAM's own branch. At the
       shortest expected lead of 1.48 ns with a branch of 0.5 to 0.8 ns
       the loss is 0.19 to 0.22 ns, so the read at the table's worst keeps
       about -0.03 to 0.00 ns, not +0.02 ns. The hold leads of the SRAM
       inputs fall alike, to about 1.27 ns at the slow corner and 0.51 ns
       at the fast one (the plan: 1.38 and 0.55 ns), leaving +0.01 ns
       against the table's largest ``A_ADDR`` hold at the fast corner
     - minor
     - The plan takes the loss as a tenth of the register branch below
       the tap, (lead + SRAM branch) / 10 at least, and plans 1.65 ns
       (expected 1.53 to 2.18 ns), or keeps 1.6 ns and states the
       worst-case margin as about -0.03 ns, resting on the check after the
       tree. The hold figures are corrected, and hold repair covers the
       fast corner
     - The specification now states the worst-case margin at the shortest
       routed lead (about -0.02 ns at the table's worst read), which the
       routed reads, near the middle of the table, do not reach: B2 keeps
       +0.26 ns at sign-off (``signoff-wide-1``). The difference between
       each macro's reported lead and its timed read was not tabulated
   * - WP5
     - The plan expects about 15 mV of static drop against "the released
       14.3 mV". That figure is the strap-pitch study on a placed design at
       an activity of 0.2 (specification, Power grid). Release 1.4's
       sign-off measured 1.3 mV (0.109%, run ``signoff-13``), 1.9 mV at
       180 MHz and 2.1 mV on the compact outline, so the expectation is
       ten times the released figure, and a result several times the
       released one would read as expected
     - minor
     - The plan sets its expectation from the released sign-off figures
       scaled by the power goal (about 1.4 mV) and keeps the pitch study
       as the grid's design margin
     - The specification's expectation is corrected. Sign-off of ``wide-4``
       (``signoff-wide-1``) measured 2.5 mV on VDD (0.21%) and 1.75 mV on
       VSS, against 1.3 mV on ``signoff-13``: about twice, for 6% more
       power; both lie far below the limit of 36 mV. The cause is in the
       derivative's record (Static IR drop against the 160 MHz grade): the
       pass-through input buffer column at the west edge, whose pins fall
       between two VDD feed rails in the larger outline, and no fault of the
       grid

The review found no fault in the geometry table, the address widths and
address bit 8, the box unit at 32 tiles beyond W2, the rule and bounds of
W3 (recomputed with the model's kernel tables), the memory areas and the
Liberty figures that the plan quotes, the input budgets at the longest lead
with the request registers at the pins, the fast-corner hold of the
read-data registers, the outline arithmetic, the macro positions, halos,
gaps and strips, the pin shift and keep-outs, the pass-through regions and
the stage-1 slew, the straps and feed points of the power grid, the scan
and reset behaviour of the request registers (``A_MEN`` stays low under
``scan_en`` in the wrapper), and the two macros of a half, which share
every input and one capture register. By the kit's typical-corner access
energies at release 1.1's enable rates the nine macros take about 5.4 mW
more than the released seven (14.4 mW in run ``signoff-13``), so the
workload is estimated at about 121 mW against the goal of 122.5 mW.

Release 1.6: the metal-only ECO on every layout
-----------------------------------------------

Release 1.6 adds a timing repair step and a scan step to the ECO stage and
runs the procedure on all four layouts (specification, Spare cells and ECOs,
sections Timing repair in metal only, Scan in metal only and Limits). The new
steps got one round of review by reading, against the requirements, the
released layouts and the first ECO runs of the four layouts (``eco-16-*``),
before the sign-off runs. E1 and E2 are serious; every finding has a fix and
a run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - A trial that is taken back leaves nets without wires: in the run
       with the repair reach at 10 um on the 180 MHz grade the refused cut
       of ``net7351`` left that net and the tie net ``spare_2_4_low``
       unrouted, with the spare flip-flop's clock and scan inputs floating,
       while the report gave 0 router violations
     - serious
     - Every net of a trial, kept or taken back, whose wires the global
       router took is routed in detail after the round, and the stage fails
       if a net that had wires at the start has none
     - run ``eco-16-reach``: 0 nets without their wires, the miss reported
       from the last extraction; the line ``nets without the wires they
       had at the start`` in every ECO report
   * - E2
     - A trial was judged only by the block's worst setup at the slow
       corner and worst hold at the fast one: an edit could take another
       endpoint from +0.5 to -0.4 ns (the estimate's worst was -0.411 ns)
       or cut a split load's hold, and be kept
     - serious
     - Each trial is also judged on the setup and hold slack over both
       corners of every pin on the nets that it changes, against the slack
       without it or the targets
     - runs ``eco-16-180`` (trials refused for ``_2446_/A_N``,
       ``rebuffer7351/X``, ``u_parser._125_/A``) and the sign-off of each
       ECO layout
   * - E3
     - Trials took the dont_touch off unused spares and tie nets
       (``spare_2_4_buf_4_0``, ``spare_2_4_low``), against Tie-off
     - minor
     - The stage gives every unused spare and tie net back the flag it had
       at the start
     - the ECO stage's last step in each run
   * - E4
     - The delay cell takes 0.66 to 0.82 ns at the slow corner for 23 to
       39 fF, not the 0.6 ns that its floor allowed; the floors are read on
       global-route estimates, not on extraction as the plan said
     - minor
     - Floor raised to the setup target and 0.9 ns, and the plan says which
       timing the floors read; each trial's own pin check decides
     - specification, Timing repair in metal only
   * - E5
     - A gate that drives a moved pin took its spare by detour, and the
       bound was then tested on the centroid: the stage could stop with a
       spare in reach and name a spare that was not the nearest
     - minor
     - The bound holds while choosing, and the stop names the nearest spare
     - run ``eco-16-bound100`` (ECO_SPARE_DISTANCE=100 on the 160 MHz grade)
   * - E6
     - Two new flip-flops that pick the same chain flip-flop would both take
       its output, and two that pick an enable net with 7 loads would take
       it to 9
     - minor
     - Each new flip-flop's chain place and enable net are chosen after the
       one before it is stitched
     - not run: every patch so far has one flip-flop
   * - E7
     - The scan flush compares the chains' lengths with the scan
       description, not the order of the flip-flops in it
     - minor
     - None in this release: the description is written from the same
       database that the flush's netlist is written from
     - open (README)
   * - E8
     - The ECO folders held reports of earlier runs, one of them made with
       the 160 MHz grade's synthesis for the 180 MHz layout
     - minor
     - The 180 MHz ECO takes the patched copy synthesized at its grade
       (``build/eco/synth_180``); the records come from the release runs
       from a clean checkout
     - the release runs
   * - E9
     - The ECO record still said that the procedure mends no timing miss and
       scans no new flip-flop, and the climbing runs were recorded nowhere
     - minor
     - The ECO record gains a section for release 1.6 with every run
     - runs, metal-only ECO
   * - E10
     - A reach of 100 um on a 155 um grid leaves about a quarter of the core
       with no spare buffer or delay cell in reach; 5 of 8 levers of the
       first 180 MHz run were passed for that reason
     - minor
     - Reach 160 um, so that every site has a cluster in reach
     - ``ECO_REPAIR_DISTANCE``, runs ``eco-16-*``
   * - E11
     - The climb gave one buffer stage, 0.1 to 0.2 ns, but two levels
       clocked the flip-flop 0.383 ns early
     - minor
     - Text corrected; the repair step times its paths
     - run ``eco-16-fanout2``

Findings of the review of release 1.5, each with its fix or run:

* R1, ``make area_breakdown`` stopped on every layout with spare cells.
  The script counts spare cells as their own part and stops on a spare that
  breaks the naming or tie rules; the records of all four layouts are in
  the runs (Area of the released layouts with spare cells).
* R2, the derivative's IR drop. The cause is the outline's place of the
  pass-through pins between two feed rails, and a step on one rail that
  both layouts show; the grid has no fault and is unchanged (the
  derivative's record, Static IR drop against the 160 MHz grade).
* R3, the vertical pass's 1,908 cells. A different mapping of its eight
  unchanged multipliers (+2,188 cells); the width change gives four
  flip-flops (the derivative's record, Cells of the vertical pass).
* R4, the 512x32's consecutive reads (WP2): see the SRAM read cycle record
  (``tests/sram_cycle``).

Release 1.7: packet start in the parser
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - While no configuration was active, the parser took any beat that it
       read with ``grid_tuser`` = 1 and the marker for a configuration
       header, also a beat further into a packet. After an invalid
       configuration packet, or after a reset with the source carrying on
       with its packet, a grid row whose later beat looks like a valid
       header, with ``grid_tlast`` eight beats after it, became the active
       configuration, and the rows behind it came out as a frame
       (interface document, sections Grid stream and Resets)
     - serious
     - ``packet_first`` in the parser marks the next beat read as the first
       of a packet: set by a reset and while ``rx_flush`` is high, and
       loaded with ``rx_last`` at each pop. The header check in HUNT
       requires it; in IDLE the last beat read ended a packet. The model
       follows the same rule, and the interface document states which beat
       is a packet's first after each reset
     - case ``packet_start`` of the bench (``+test=packet_start``) on both
       grades and the derivative, and the assertion of the receiver bench
       (``tests/unit/rx_tb.sv``) that ``packet_first`` is high in IDLE
   * - E12
     - The ECO's patch joined a gate input to a net that already had 8
       loads: on the compact derivative's layout of release 1.7 the net
       ``_1805_`` of an ``inv_1`` went to 9, and sign-off's electrical check
       failed on fanout in both modes at every corner (run
       ``slack-eco-compact-17``), while the stage had passed
     - serious
     - Nets over the cells' fanout limit are targets of the repair step: a
       spare buffer near the driver takes the loads with the most setup
       slack, as few as bring the driver to the limit, and the stage fails
       if a net stays over it (specification, Timing repair in metal only)
     - run ``eco-17-compact`` (2 of the 9 loads behind a spare ``buf_4``),
       the sign-off's electrical check of every ECO layout, and run
       ``eco-17-reach`` (no buffer in reach: the stage fails)

The case ``packet_start`` sends, each scenario after ``rst_n`` at an idle
point and followed by a valid frame: a grid row whose beat 1, 2 or 7 is
header-like, behind a configuration packet that fails a frame limit (H = 8);
such a row as the first packet after ``rst_n`` (beat 1) and after
``fab_rst_n`` alone (beat 3); one with ``grid_tlast`` three beats after that
beat; ``rst_n`` alone once a row's first beat was taken, the source carrying
on with the header-like beat at beat 6 or 9; and the one exception that the
interface document states, a tail whose first beat accepted after ``rst_n``
is header-like. The rows of a 128 x 32 frame at S = 8 follow each row.
Built with the parser of release 1.6 (commit 1ceafcd), the bench fails the
case at its first scenario, with coordinate beats where none are expected.
In a probe, not kept, each scenario alone also failed on that parser and
passed on the mended one.

After release 1.7: the RTL's scan outputs
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - No test read the RTL's ``scan_out``. The RTL ties it low until the
       chains are stitched (interface document, section Ports), but the
       top-level bench also runs on the finished netlist, where the chains
       drive it, so the bench does not check it, and the equivalence removes
       it from both designs. An RTL that tied ``scan_out`` high passed every
       test of ``make test`` and of CI
     - minor
     - No RTL change. A bench of the RTL alone holds every bit of
       ``scan_out`` at 0 in every mode (specification, section Test)
     - the scan-output bench (``tests/unit/scan_ports_tb.sv``, run by
       ``make test`` for seeds 1 and 2), and the sign-off's fault
       ``scan_out_tied_high`` in every configuration that includes
       ``signoff/mwi_design.toml``

The scan-output bench drives the RTL with random inputs in four phases: both
resets low; the functional mode with random grid beats, ready signals,
pass-through words and ``scan_in``, with a pulse on ``rst_n``, on
``fab_rst_n`` and on both; the shift mode with ``test_mode`` high, both
clocks at 40 ns, ``scan_en`` high for 30 edges and low for one, twelve times,
and a reset pulse in the middle; and the functional mode again after both
resets. It checks ``scan_out`` at each rising edge of either clock and at
each change of ``scan_out``, and fails a phase with fewer than 50 checks.
No random grid beat forms a valid configuration packet, so no coordinate
beat leaves the block in these runs. The bench runs at the released setting
only; the line that ties ``scan_out`` lies outside the define of the
2048-wide derivative.

With the RTL tying ``scan_out`` high (``tests/faults/scan_out_tied_high.patch``),
the bench fails at time 0 in both seeds (10,713 failures each), while the 36
runs of the top-level bench and the receiver bench still pass. The
sign-off's faults check plants the same patch in a copy of the project and
requires the bench to fail with ``FAIL scan_ports``.

A probe, not kept, synthesized and placed the faulted RTL of the 160 MHz
grade (``make place``). Synthesis drives the 20 ``scan_out`` ports through
buffers from a tie-high net instead of a tie-low one; the scan stitch
removes those buffers as it does on the clean netlist, and each
``scan_out`` of the placed layout is again driven from its chain's end. The
placement differs a little from the clean one (chain 9 holds 818
flip-flops instead of 817), and no port of the placed layout shows the fault
as a constant; only the RTL and the synthesized netlist show it.
