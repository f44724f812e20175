========================
Bobbin-SMA design review
========================

The plan was reviewed against the requirements alone, apart from its
writing. The review worked concrete cases through it, recomputed its budgets
and reported only faults that it could show. The plan was then fixed. Rows R1 to
R10 come from that review, rows R11 to R13 from a second review of the plan
against the requirements, and rows R14 to R18 from a review of the clocking,
port, IR and outline sections after the first full pass. The table gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. The testbench runs
are described in the specification, section Sign-off and verification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At peak with 16 steps, a step frees its activation bank only when the
       credit of its last window returns. The sixteen beats of the step after
       next then take 16 cycles, so every second step starts four cycles late
       (32 windows in 36 cycles, 89%).
     - high
     - A staging register in each tile in front of the two banks. The tile
       moves the beat into its bank when the last window of the step using the
       bank pops, and ``a_ready`` follows the staging registers, which the top
       infers from credits.
     - peak, ``peak_window_rate_pct`` = 100
   * - R2
     - With two prefetch entries, each busy three cycles, windows issue in
       cycles 0, 1, 3, 4, 6 (67%).
     - high
     - Three prefetch entries.
     - peak, and the assertion that no issue slot is lost
   * - R3
     - Rounding after the shift loses the fraction. An accumulator of 3 with
       shift 1 gives 1 instead of 2, and -5 with shift 2 gives -2 instead of
       -1.
     - medium
     - The integer form on the 48-bit product, with separate rounding
       constants for negative and non-negative products, then saturation.
     - requant
   * - R4
     - In the first step of a block, a row with 12 survivors and 8 lanes
       clears its accumulator on both passes, so the second pass overwrites
       the first.
     - medium
     - Only the first pass clears.
     - dense
   * - R5
     - A full chunk needs 256 write cycles against a 128-cycle drain, so the
       plan's claim that loading is hidden fails, and a one-block chunk stalls
       the switch for about 128 cycles.
     - medium
     - The decoder holds one packet, so a packet costs one stream cycle. At
       most 32 packets are hidden in a drain, a one-block chunk costs the
       slots of its packets, and the peak is measured with metadata preloaded.
     - layer, with its cycle count
   * - R6
     - The prefetch reads past the end of a block, so the first two windows
       after a layer switch carry the indexes of the old layer.
     - medium
     - The switch empties the prefetch buffer, discards a read in flight and
       restarts at word 0 of the new bank.
     - layer
   * - R7
     - The registered ``w_ready``, ``a_ready`` and ``r_valid`` are still high
       in the two cycles after the edge that samples ``rst_n`` low, so
       transfers are accepted and then lost.
     - medium
     - The three registers are cleared straight from ``rst_n``, a transfer at
       the sampling edge is discarded, and the Interface document gives both
       cycles.
     - reset, reset1
   * - R8
     - A registered ``scan_en`` is itself a chain flop in shift, so every tile
       chain alternates between shift and capture.
     - medium
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered,
       and ``scan_en`` reaches the flops and clock gates through a buffer tree.
     - scan shift simulation of all 136 chains on the scan-inserted netlists
   * - R9
     - The locked sizes of 52,000 and 32,000 cells were read as ceilings that
       the sign-off size ratio would break at 45,000 cells.
     - not a fault
     - None. The locked figure is the planned size at twice the estimate, so
       sign-off allows 78,000 and 48,000 cells. The plan now says so.
     - trial synthesis cell count per level, in the runs table
   * - R10
     - The requirements accept 6 to 10 lanes. With 6 or 7 lanes a dense row
       takes three passes and a step 48 cycles, above the 32 that the
       requirements allow.
     - medium
     - LANES is limited to 8 to 10.
     - dense, ``dense_step_cycles`` <= 32
   * - R11
     - A reset of one cycle in mid-traffic. The top counts again from the edge
       after the pulse, while the tile, one register later, still pops a window
       and returns its credit at that edge. The top ends with five credits for
       a four-entry queue, a fifth window can overwrite an entry, and the test
       for returned credits before a drain goes wrong.
     - high
     - The top holds its credit counters, beat counters and sequencer in reset
       until the tiles have left reset, whatever the pulse length.
     - reset1
   * - R12
     - The engine is idle and the last metadata packet of a chunk is followed
       at once by a layer switch. The switch only waited for an idle engine,
       so the banks swapped while words were still being written, and the last
       windows of the chunk used stale indexes.
     - medium
     - The switch also waits until the decoder has written all four words of
       the packet it holds.
     - layer, with a metadata packet just before a switch and a check of the
       last four windows
   * - R13
     - Port budgets count from the block's own clock arrival, with only an
       upper limit, while the neighbours are balanced to 590 ps. A tree with a
       mean of 430 ps passes every planned check, but ``a_ready`` changes at
       the port before the shared buffer captures (a hold failure), and the
       inputs lose 160 ps of setup.
     - high
     - The top's own flops, which hold the port registers, are aimed near the
       neighbours' 590 ps (R15). What binds are sign-off's port budgets, which
       count from the block's mean arrival, and port setup and hold against an
       external clock at the neighbours' latency, 590 ps at SS and both ends of
       the stated range at FF (R16). The earlier window of 560 to 590 ps for
       the port registers was a derived figure and is no longer a target.
     - own check ``make port-timing`` on the release run; ``make clock-tree``
       reports where the port registers sit
   * - R14
     - Input port registers placed after the block's mean need FF hold
       padding against sign-off's zero minimum input delay. The padding costs
       about 1.75 ps of SS setup for each 0.9 ps gained against the neighbours
       at 590 ps. Registers 31 ps after the mean missed input setup by 73.7 ps,
       and registers near the mean by 2.7 ps.
     - high
     - The registers that take a stream input get a clock branch of their
       own, aimed 8 ps before the rest of the top; sign-off's port skew
       bounds the lead, and aimed 20 ps early they stood 50 ps before the
       mean once extracted (run top-signoff-4). With the 5% derates an input
       still needs some padding at FF however early its register stands, so
       the stream inputs' hold is repaired apart from the rest, with plain
       buffers at no margin, which cost less SS setup than hold cells (run
       top-route-24: the activation data inputs -12.7 ps against the
       neighbours, from -30.6 ps). Output registers stay with the rest of the
       top, and their hold is padded where the neighbours need it. The
       activation port and the result FIFO were changed so that ``a_valid``
       and ``r_ready`` reach only their registers, and the routing stage
       takes out the inputs' hold padding beyond 20 ps on the extracted
       routes. In release 1.3 (release run top-signoff-15) input setup
       against the neighbours is +2.0 ps at SS (``a_data``), from -22.8 ps
       in release 1.0, +7.3 ps in release 1.1 and +10.6 ps in release 1.2,
       and input hold +80.1 ps at FF against 320 ps.
     - own check ``make port-timing``, inputs and outputs at SS and FF, on the
       release run
   * - R15
     - The top's own flops aimed at the tiles' mean. The tiles' latest flop
       sits about 35 ps above their mean, so the 590 ps cap holds that mean
       near 555 ps, and the port registers, which set sign-off's mean in the
       top, follow it down and lose about 21 ps.
     - high
     - The tiles' trunk and the top's branches each have a delay of their
       own, and nothing delays the whole tree. The tiles are aimed so that
       their latest flop is about 575 ps, and the top's flops at 590 ps less
       their own late spread.
     - own checks ``make clock-tree`` (latest flop, skew) at SS and FF and
       ``make port-timing``
   * - R16
     - Output hold against the neighbours is checked at FF, where the plan gave
       no neighbour latency. Taking 590 ps at FF needs about 280 ps of padding,
       over the setup share at SS. Scaling by this block's ratio needs 34 ps,
       and that ratio moves with the branch's Vt (an RVT branch 25 ps ahead at
       SS was 37 ps ahead at FF).
     - medium
     - The integration notes state a range for the neighbours' clock at FF,
       port timing is checked at both ends of it, and the delay buffers of
       every branch are LVT like the rest of the tree.
     - own check ``make port-timing`` at both ends of the stated range
   * - R17
     - The IR analysis put the chip's VSS straps at one offset, the last
       31 um below the north edge (2.45%, and 1.83% at 26.7 um). The offset is
       the chip's to choose, and a strap nearly 40 um from the edge gives about
       3.7 to 4.1%, over the whole rail's 3%.
     - high
     - The feed points of the IR run put a rail's last M8 strap 40 um below
       the north edge, the worst offset. The band gets twice the M7 straps,
       because its two SRAMs draw most of its current.
     - sign-off IR run of the top at that offset
   * - R18
     - The tile's area bound alone lets a 7,600 um2 tile at 1.52:1 widen the
       top past its own 186,000 um2 bound.
     - low
     - The tile's width is held at 106.8 um at most.
     - sign-off goals of both levels, the tile's on its measured width
       (``die_width_um``, 105.624 um in the release run tile-signoff-11);
       ``make outline`` checks it too
