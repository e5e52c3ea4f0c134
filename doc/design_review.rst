.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in the architecture and their fixes
.. ---------------------------------------------------------------------------

=============================
antpitta-dsp Design Review
=============================

1. Findings
===========

The architecture was reviewed against the requirements before design work
began. Each fault below was shown by a concrete case worked through the
architecture, which was then fixed. Rows DR-1 to DR-10 come from the first
review, rows R2-1 to R2-4 from a second reading of the fixed architecture,
rows R3-1 to R3-5 from a review of the changes made after the first full
pass through sign-off, and rows R4-1 to R4-5 from a review of the changes
after release 1.0 (R4-1 to R4-4) and from two runs of one commit that
differed (R4-5). Rows R5-1 to R5-5 come from a review of the plan to
measure power on the sustained workload, made after release 1.1, rows
D-1 to D-5 from a review of the power recovery plan for release 1.2,
rows E-1 to E-4 from a review of the 24-slice derivative's design before
it was built, rows F-1 and F-2 from a functional reading of the released
strip, each with a case simulated on the released RTL, and rows G-1 to G-5
from a review of the functional ECO's design (release 1.4).
The status is passed where every covering test or run has passed, partial
where some of them have run and the rest have not, and open where the fix
itself is not yet complete. Rows F-1 to G-5 passed with the sign-off of
``segment_eco`` and ``segment_s24_eco`` and the ECO bench cases in runs E6
and E7, and again in the release 1.4 run (runs E10 and E11: SIGNOFF PASS,
31 checks at each level, ``--release`` PASS, every ECO bench case as it
should be). The segment testbench runs (boundary, resets, attributes,
workload, debug and axi) pass at 24 slices at bench commit 93ad764. The
findings are listed below.

=====  ========  =======  ==================================  ==================================  ==================================
ID     Severity  Status   Failing case                        Fix, or reason for none             Covered by
=====  ========  =======  ==================================  ==================================  ==================================
DR-1   high      passed   A FIR chain crossing into the next  Each boundary bank is clock-gated   boundary run, tied mode, with a
                          segment stalls for one cycle with   and cleared by slice 0's enable     chain stalled and cleared across
                          every enable low. The boundary      and reset for the register that it  the boundary.
                          register has no enable, loads the   feeds (CEA1 and RSTA, CEB and
                          next value, and slice 0 skips one   RSTB, CEP and RSTP). Since R2-2
                          sample and uses the next twice. A   this is the reset mode of the
                          chain clear by RSTP leaves the old  bank's BOUNDARY bit.
                          sum in the boundary register.

DR-2   high      passed   Slices that run the four-lane add   ``macs_per_cycle`` is measured      workload run, which printed
                          multiply nothing, so a window that  over a phase in which every slice   ``FIGURE macs_per_cycle`` 24 at 24
                          counts them gives 24(1 - f)         runs a FIR tap or a clearable       slices (run B1), against the goal
                          multiply-accumulates a cycle, with  accumulator. The lane add runs in   of at least 24 on
                          f their share, and never reaches    a phase of its own, checked but     ``bench_macs_per_cycle``.
                          24.                                 not counted.

DR-3   high      passed   Sign-off needs a buffer or pad at   A port-buffer column on the west    The segment sign-off electrical
                          every port, but the west and east   and east sides and rows above the   check passed on the routed
                          ports landed straight on tile       top tile, with each buffer at the   segment (run S6), and the final
                          pins, with no rows at the edges     y of the tile pin that it feeds.    floorplan check finds every
                          and M7 running north over the       The tiles are narrower than the     west and east buffer within
                          tiles. About 5,000 ports would be   column.                             0.27 µm of its tile pin's y.
                          bare.

DR-4   medium    passed   A read of slice 23 is on the        After ``s_axi_aresetn``, AWREADY    resets run, with a read and a
                          configuration bus when              and ARREADY stay low until the      write in flight at each reset and
                          ``s_axi_aresetn`` is asserted.      ``clk`` side has finished the       an access in the first cycle after
                          After the reset its stale data      access whose response was           it ends.
                          answers the next read of slice 0,   discarded, and after ``rst_n``
                          or arrives after it. A write that   until it reports the bus empty
                          ``rst_n`` should drop still lands,  (Interface Specification, section
                          because its command runs ahead of   5.3). The reset table of the
                          the reset wave.                     Segment Specification, section 6,
                                                              gives every outcome, including a
                                                              landed write that its tile's reset
                                                              clears.

DR-5   medium    passed   The boundary budgets, 412 ps in     The SDC holds ``south_`` to 529 ps  The segment func constraints hold
                          and 647 ps out, add up to 1,059 ps  and ``north_`` to 764 ps, as        ``south_`` to 529 ps and
                          against 1,141 ps usable, so two     derived in the Segment              ``north_`` to 764 ps, and the
                          segments that pass alone can miss   Specification, section 8.5.         segment's sign-off timing with
                          the joined path by up to 82 ps.                                         extracted parasitics passed
                                                                                                  (run S6, setup +30.3 ps).

DR-6   medium    passed   Chains do not mix clocks and the    A ``cfg_clk`` chain of its own,     The scan shift simulation of the
                          tiles have only ``clk`` chains, so  with ``scan_cfg_in`` and            routed segment passes through the
                          a chain through the strip's         ``scan_cfg_out`` on the south       86-flop ``cfg_clk`` chain and the
                          ``cfg_clk`` registers cannot reach  edge.                               eight ``clk`` chains (run S6).
                          ``scan_out`` on the north edge.

DR-7   medium    partial  With a launch share of 200 ps, the  A launch share of 280 ps for        The tile func constraints carry
                          A cascade's A2 clock to QN, ACOUT   register-to-register crossings and  the shares. The 280 ps launch
                          select and output buffer (153 to    230 ps for the P cascade, with the  share of ``north_a`` and
                          197 ps), plus 5% OCV and 35 ps      receiving tile's input delay at     ``north_b`` is met after the clock
                          uncertainty, leave nothing for      the share less 35 ps.               tree (run T4, setup +0.2 ps at
                          wire or exceed the share by 42 ps,                                      global route at SS, hold +10.0 ps
                          while the receiving tile uses                                           at FF). Flat timing across the
                          under 200 ps of its 976 ps.                                             tile edges misses setup by 26.4
                                                                                                  ps at SS (run S6), with the tile
                                                                                                  clock pins 62.8 ps apart.

DR-8   medium    passed   In the rated setting A:B took A     A:B takes A after A1, so A, B and   Lane-add phase of the workload
                          from A2 and B from its single       C reach the ALU together, two       run, and the attributes run,
                          register, so the lanes mixed        cycles from the pins.               against the model.
                          sample n with sample n-1, and lane
                          1 held bits of both.

DR-9   medium    passed   The capture command reached tile k  The command carries a delay count,  debug run, capturing accumulators
                          one cycle after tile k-1, so 24     TILES-1 from the strip and          that change every cycle against
                          accumulators counting together      decremented by each tile, so every  the model's single-cycle snapshot.
                          were captured as a staircase of     slice loads at the same edge.
                          values from twelve cycles.

DR-10  low       passed   A write to tile 3 passed a hop      A tile acts on an incoming zero     axi run, writing one slice,
                          count of zero north, and tiles 4    and clears the command's valid      reading back every slice, and an
                          to 11 wrote too.                    bit. Capture and shift are          access above SLICES.
                                                              broadcast, and slices at or above
                                                              SLICES get SLVERR.

R2-1   high      passed   ``rst_n`` alone is asserted while   The ``cfg_clk`` side completes      resets run, with ``rst_n``
                          the ``cfg_clk`` side waits for the  with SLVERR every accepted          asserted while a write and while a
                          ``clk`` side to acknowledge an      transaction that ``rst_n`` kills.   read wait for the ``clk`` side.
                          accepted transaction. The ``clk``   Only ``s_axi_aresetn`` discards a
                          side drops the request in reset,    response.
                          no response ever comes, and the
                          AXI4-Lite master hangs.

R2-2   medium    passed   Boundary banks tied to slice 0's    A BOUNDARY bit for each bank        boundary run, with slice 0 enabled
                          enable and reset lose cascade       selects slice 0's enable and reset  and cleared independently of the
                          values when slice 0 is controlled   (the reset value) or free running.  chain below it.
                          on its own. If slice 0 loads PCIN
                          one cycle in four, with its CEP
                          one cycle later for the boundary
                          cycle, the bank loads at the edge
                          at which slice 0 uses it, and
                          slice 0 adds the previous term. A
                          one-cycle RSTP of slice 0 clears
                          the bank and erases the next term.

R2-3   high      passed   Case analysis on the depth          The depth case settings serve       Tile sign-off of run T10 (SIGNOFF
                          attributes removes the bypass       setup only. A timing mode with the  PASS) with the bypass mode: hold
                          paths from the hold checks as well  depth attributes free and ``clk``   +26.5 ps at SS and +9.2 ps at FF
                          as setup, so a bypass setting can   at the bypass-rated period is       with every depth attribute free,
                          fail hold, and a slower clock       judged for hold at SS and FF on     west inputs included. Flat timing
                          cannot repair hold.                 the tile and the flat segment, and  in bypass on run S8 with every
                                                              hold is repaired in it.             depth free: hold +15.0 ps at SS
                                                                                                  and +0.4 ps at FF (make flat-
                                                                                                  timing).








R2-4   medium    passed   A shift issued soon after a         The capture's response, and with    debug run, issuing a shift in the
                          capture reaches the lower tiles     it every later command, waits       first cycle after the capture's
                          before the capture's delayed load   until all tiles have loaded, a      response.
                          there. They shift before the        wait derived from TILES.
                          capture and the upper tiles after
                          it, so a captured P is lost and
                          the chain end reads a stale value.

R3-1   high      passed   The tile's sign-off had no bypass   ``bypass`` is a sign-off mode of    Tile sign-off of run T10 (SIGNOFF
                          mode, so a tile whose bypass        the tile, with ``clk`` at 4,200     PASS): bypass setup +57.9 ps at SS
                          settings failed setup or hold       ps, within the locked 4.2 ns and    at 4,200 ps, hold +26.5 ps at SS
                          still passed, and nothing held the  set from the routed tile's 4,068    and +9.2 ps at FF, its port
                          bypass clock in its constraints.    ps. Its port entries are in ps,     entries in ps checked by the port
                          Its port entries were shares of     ahead of the shares: the            budget item.
                          the period with no mode, so at      functional budgets of 470 ps on
                          4,040 ps they asked for a 1,614 ps  ``west_`` and ``east_``, 245 ps in
                          west input, which no constraints    and 896 ps out on the crossings,
                          can give, since the west input and  946 ps out on ``north_p``, and 195
                          ``north_p`` output shares add up    ps in and 470 ps out elsewhere.
                          to 120% of any period.

R3-2   high      passed   With PREG = 0 in all 28 slices the  The segment has no bypass mode.     Flat timing in bypass on run S8:
                          P cascade runs through all          The specification rates bypass      setup under the chain rule +786.2
                          fourteen tiles and needs about      settings at 4,200 ps only while     ps at SS and +2,058.6 ps at FF,
                          19.2 ns at SS, far beyond the       the top slice of every tile keeps   hold with every depth free +15.0
                          bypass clock of one tile, and the   a register on each north cascade    ps and +0.4 ps. The bad input with
                          A and B cascades chain the same     output (PREG = 1, BREG = 1, AREG =  the top slice's PREG register
                          way with AREG or BREG bypassed.     2 or AREG = 1 with ACOUT_SEL = 1).  renamed fails as it should.
                          The segment's sign-off sees the     A chain that breaks the rule is
                          tiles through views of the rated    outside rated use, bounded at
                          configuration, which have no        4,200 ps a tile crossed. The flat
                          ``south_p`` to ``north_p`` arc, so  timing script checks bypass at SS
                          a segment bypass mode would pass    and FF, hold with every depth free
                          blind.                              and setup under the rule.

R3-3   high      passed   Sign-off counts the segment's port  One reference for both. The         Run S10: the strip's registers lie
                          budgets from the strip's            strip's registers are held within   -2.0 ps (SS) and -3.5 ps (FF) from
                          registers, which lagged the tiles'  about 5 ps of the tiles' mean at    the tiles' (make segment-check-
                          registers by 35 ps by design,       SS and FF on extracted parasitics,  clocks); sign-off and flat timing
                          while the flat timing script        checked by the segment clock        both count from the strip's
                          counted from the mean over every    script, and the lag goes. The flat  registers, both pass in func at SS
                          register. In run S6 the same west   timing script is to count from the  and FF, and both give +5.1 ps as
                          inputs show hold of at least +4.7   strip's registers too. The tile's   the worst hold at FF (sign-off on
                          ps in sign-off and -22.7 ps flat    west inputs take a -35 ps minimum   a crossing from cfg_clk into the
                          at FF. Without the lag the          input delay, so the tile's hold     bridge, flat inside the AXI
                          shortfall is still about 18 ps at   repair puts the delay inside the    slave).
                          FF, and 33 ps of delay behind the   tile.
                          port buffers would overrun the
                          tile's 510 ps west budget.

R3-4   medium    passed   At 28 slices a defect that stalls   The goal is 28, one                 The workload run gave 28.0
                          every slice one cycle in seven      multiply-accumulate a slice a       multiply-accumulates a cycle at 28
                          gives 28 x 6/7 = 24.0               cycle, in the segment's locked      slices against the goal of 28
                          multiply-accumulates a cycle,       limits.                             (segment bench in CI on commit
                          which passed the goal of 24.                                            6b9948e and run S8).

R3-5   medium    passed   The strip's ``clk`` tree hangs      After any change to the ``clk``     Run S10: after the spine balance
                          from the spine and the ``cfg_clk``  tree, the ``cfg_clk`` balance at    and the trim of both trees, the
                          tree is balanced to the bridge's    the bridge and the hold repair are  hold ECO on extracted parasitics
                          ``clk`` registers. A skew change    redone at SS and FF on extracted    at SS and FF left +9.5 ps at SS
                          that makes the strip's branch       parasitics, and the segment clock   and +5.1 ps at FF; cfg_clk lies
                          about 5 ps earlier reopens the      script bounds the offset between    +8.8 ps (SS) and -35.8 ps (FF)
                          ``clk`` to ``cfg_clk`` crossings,   the bridge's ``clk`` registers and  from the bridge's clk registers,
                          which missed hold by up to 14.2 ps  ``cfg_clk``.                        inside the 58.8 ps bound, and the
                          in run S5 and were repaired to                                          segment's sign-off passed.
                          +4.6 ps in run S6.


R4-1   high      passed   With the trunk's halves on one      The flow chooses the spine's M7     Runs S13 and S14 (release 1.1):
                          layer at one spacing to the straps  tracks: the trunk east of the east  the trunk's halves lie on one
                          and the feed merely on other        column's strap pair, the feed west  track over 178.0 and 179.0 µm,
                          tracks, the feed can lie on the     of it. Each part is routed alone    0.0969 and 0.0968 fF/µm; tile
                          next M7 track beside the whole      on its own track, held as special   clock pins 7.6 ps apart at SS and
                          south half, run S8's layout (tiles  wiring through the full route with  7.9 ps at FF (make segment-check-
                          0 to 7 came 33 ps late at SS). The  clear bands beside the trunk, and   clocks); the final DEF holds the
                          excess is wire delay and scales     restored. The segment clock script  19 spine wires as routed (make
                          from SS to FF unlike a threshold    compares the halves' capacitance    segment-check-spine). Cases: a
                          swap (run S10: 40.4 and 34.3 ps,    per µm (5%).                        wire beside the south half, the
                          and no swap choice better than                                          spine moved one track.
                          14.6 and 15.2 ps).

R4-2   medium    passed   Root delay alone could not bring    Two delay cells (BUFx6f) stay at    Runs S13 and S14: the trim started
                          the strip within 5 ps: the          the strip tree's root, beside it    at -0.6 ps and swapped nothing;
                          placement chain added no buffer in  in the strip, aimed with the shift  the strip lies -0.6 ps (SS) and
                          runs S10 and S11, the trim started  from placement to route measured    -4.6 ps (FF) from the tiles'
                          27 ps early and skewed the strip's  on run S12's trial route (-0.3      registers, its own registers 28.9
                          leaves (65.9 ps among its           ps). The trim swaps only the cells  ps (SS) and 24.4 ps (FF) apart,
                          registers at SS).                   at a tree's root and fails on any   bound 30 ps. Case: one register
                                                              other change; the clock script      behind four buffers.
                                                              bounds the strip's own skew.

R4-3   medium    passed   The feed's delay is not common to   The feed stays on M7; the segment   Runs S13 and S14: latest tile
                          every budget: a feed moved to M5    clock script bounds the FF          clock pin 240.1 ps at FF (S11:
                          adds about 29 ps, the -35 ps west   insertion to the tile pins at 250   257.6 ps); cfg_clk +7.7 ps (SS)
                          padding then falls about 2 ps       ps, and the cfg_clk balance is      and -1.0 ps (FF) from the bridge's
                          short with the tile frozen, and     redone after the spine and checked  clk registers; flat hold +5.6 ps
                          the bridge's clk moves about 29 ps  at SS and FF.                       at FF (run S14). Case: ten buffers
                          against cfg_clk, whose FF offset                                        ahead of the feed, timed at FF.
                          grows to about -48 ps against a
                          crossing held by +1.2 ps.

R4-4   low       passed   The floorplan script put all the    The east column has a width of its  Runs S13 and S14: east column
                          added area into the strip: at 58%   own and takes the added area first  5.292 µm (2.8 µm wider), aspect
                          the strip grows from about 12.2 to  while the aspect stays at or above  7.72, strip 12.15 µm, die 55,262
                          36.7 µm while the east column       7.5; the strip keeps 12.15 µm and   µm², utilization 58.1% of all
                          keeps its 40 M7 tracks, and the     takes the rest; the feed's first    levels (make segment-check-final).
                          net from the clk port's buffer to   cell stands under the feed's track  Case: the core cut to 59.9%.
                          the feed's first cell grows by      at the strip's top.
                          about 24 µm.

R4-5   medium    passed   Two runs of one commit gave three   Yosys's splitnets keyed the wires   Runs S14 and S15, two clean
                          segment results (runs S10, S11 and  it split by their memory address,   checkouts of commit 92582c3 side
                          a third make signoff of 692489a:    so the bridge's net names changed   by side, wrote the same database
                          FF hold +5.1, +1.2 and +2.3 ps;     from run to run. Multi-bit nets     at every stage from synthesis to
                          tile pins 15.2 and 18.2 ps at FF).  are now split one wire at a time,   the final DEF and SPEF (make
                                                              in name order.                      segment-compare-runs), and so did
                                                                                                  run S13.

R5-1   high      passed   With a goal and the bench locked    Both limits files lock the power    signoff lock passes with the
                          but the power settings left to the  settings: mode func, corner TT,     locked settings, and a copy of the
                          project, its configuration could    the run test=workload and the       tile configuration with the corner
                          name the SS corner (dynamic power   window from the figure              set to SS was refused by signoff
                          about 14% lower), the bypass mode   workload_start_ns to                validate. Runs T16 and S18: power
                          (clock at 4.2 ns), a window over    workload_end_ns. The segment's      at TT in func over the window,
                          an idle phase, or a typed macro     configuration sets no macro power,  each tile at its own run's 6.296
                          power for the tile; each meets a    so each tile counts at its own      mW.
                          10% recovery goal with no change    run's power.
                          of the design.

R5-2   high      passed   Whole-run averages with different   Power is measured over a window     Both workload runs print a window
                          idle shares: the segment run idles  from the start of the counted       of 1,856 cycles (2,182.656 ns).
                          about 18% of its cycles in reset,   window to the end of the lane add,  Runs T16 and S18: tile 6.296 mW
                          AXI writes and commits, a tile run  with the same phase lengths in      and 0.24%, segment 91.26 mW and
                          about 2%, so fourteen tile figures  both testbenches (1,200, 256 and    1.37% against 1.5%; no grid change
                          overstate the tiles by about 15%    400 cycles). IR drop is judged at   was needed.
                          against the segment run, and the    that power, and the grid would be
                          segment's worst IR node could       strengthened at the cause of any
                          reach about 1.47% at sustained      excess.
                          current.

R5-3   medium    passed   Locking the bench alone does not    The workload tasks read no plusarg  Workload runs of both benches,
                          fix its activity: the shared        but the clock period: the window    which print the same window from
                          scoreboard package drives the       plusarg is gone, the watchdogs are  the package's constants. The lock
                          enables of both benches, and a      fixed, and the phase lengths and    now holds tb/ with the package and
                          plusarg +window=200 on the          tap coefficients are constants of   tests/cases/vectors, and signoff
                          segment's workload run still        the shared package. The lock takes  lock passes on all 55 locked files.
                          prints 28.00 while the busy share   tb/ with the package and the
                          falls to 64%.                       vectors.

R5-4   medium    passed   The datapath run is not a high-     The power breakdown record          Power breakdown record: slice 0's
                          activity reference: about 63% of    describes the datapath run as what  clocks ran 79% and slice 1's 29%
                          its 4,353 cycles replay vectors     it is and keeps its figures as the  of the datapath run. The window
                          with slice 1's enables low, for     former basis. IR drop is judged at  gives 6.296 mW a tile, 17% above
                          about 55% enable duty over both     the window's power.                 the datapath run's 5.37 mW (runs
                          slices, so 78.1 mW understated                                          T16 and S18).
                          rather than bounded the segment's
                          power.

R5-5   low       passed   The tile's FIR share rested on one  The tile's counted window plays     Tile workload run, passing on the
                          coefficient pair: a radix-4 Booth   the eight FIR tile positions'       RTL and both netlists: 14 parts of
                          digit is zero for one random        coefficient pairs, a fourteenth of  85 or 86 cycles and 2,400 checked
                          triplet in four, so one pair        the window each, then six           multiply-accumulates in the
                          leaves 4.5 ± 1.8 partial-product    accumulator parts. The              window. The 16 coefficients have
                          rows static, about ±14% of the      coefficients are a hash of the tap  2.2 zero Booth digits a tap,
                          multiplier's switching, where the   index in the shared package, so     against 2.25 for random values.
                          segment's 16 taps average 4.5 ±     both benches and every gate-level
                          0.65 a tile.                        start use the same 16 values.

D-1    high      passed   The ``bypass`` mode (+57.9 ps, run  No delay cell on an input pin's     ``make tile-check-delay-cells`` on
                          T16) was left out of every slack    net, a branch to a gate enable or   run T25 (851 delay cells, none on
                          check: a delay cell ahead of each   a chain to an output port; each     such a path) with two bad inputs;
                          west pin, a gate on the pre-        candidate timed in ``bypass`` at    tile sign-off in ``bypass`` at SS
                          adder's D side and recovery sizing  SS and FF at global route           and FF (run T25) and ``make
                          judged in ``func`` alone could      (runs T18 to T24); recovery         flat-timing``'s ``bypass`` chains
                          each spend the whole margin.        sizing dropped.                     (run S20).

D-2    medium    passed   The west paths to the clock gate    No delay cell on a gate enable      Gate enable slack at global route
                          enables (about 300 ps) are spent    branch; the CTRL compare timed on   in runs T17 to T24 and T25
                          by four changes: a delay cell on a  its west path after the flow        (+280.4 ps with the compare);
                          clock enable pin, the CTRL          changes; recovery sizing dropped    tile sign-off setup at SS (run
                          compare, an earlier gate clock and  for the 244 ps it took (run T22).   T25).
                          recovery sizing.

D-3    medium    passed   The estimates did not reach the     Every candidate estimated before    The recovery record's table of
                          goals: 0.59 mW a tile against       the first run, the segment's own    estimates and measured savings;
                          0.626 mW, and nothing for the       groups included, until the sums     tile sign-off at 5.516 mW (run
                          segment's own cells.                covered both goals (0.68 and        T25).
                                                              0.35 mW).

D-4    medium    passed   A mutant that makes the CTRL        Such a survivor is shown            ``make rtl-equiv`` proves the four
                          compare always true, or an          equivalent to release 1.1.1 by the  restoring mutants (compare true,
                          isolation select always pass,       same script and listed; the bench   nonzero test true, either operand
                          restores the released RTL and no    and the draw stay as locked.        gate passing) equal; the drawn
                          stimulus can kill it.                                                   mutants of both levels caught every
                                                                                                  power-logic mutant.

D-5    low       passed   The CTRL enable as first worded     The bank is clocked when its reset  ``make rtl-equiv`` against release
                          left out the reset: with RSTCTRL    is asserted and it holds a nonzero  1.1.1 (1,085 register and 334
                          high and the pins equal to a        value, or when CECTRL is high and   output bits of the tile), and its
                          nonzero bank the released slice     the pins differ from its content.   bad input, the rejected D bank
                          clears CTRL and the narrowed bank                                       hold, which it fails.
                          keeps its modes.

E-1    high      passed   The tile formula's column model at  The tile's core is set in sites     The segment's floorplan stage on
                          TILES = 12 gives a 69.17 x 46.98    and rows from the segment's         that outline before the tile was
                          µm tile core, for which the         outline arithmetic at 58%: 1,258    routed (run S29, 57.8%); ``make
                          segment's outline code needs a      sites and 174 rows (67.932 x 46.98  segment-check-final`` at
                          76.19 x 597.5 µm core at its        µm).                                ``segment_s24`` (58.0%, aspect
                          floors; the cells fill it to only                                       7.97, run S31); the tile at 66.6%
                          57.0 to 57.2%, under the floorplan                                      (run T32).
                          check's 57.5%.

E-2    high      passed   The release run's record check      The derivative's levels are built   ``signoff run --record`` on runs
                          finds no row of runs/signoff.csv    and recorded once before the        T32 and S31 (rows committed); the
                          for the new levels, fails, and      release run, whose closing          release 1.3 run (T35, S34): record
                          stops ``make signoff`` before       ``--record`` must leave the rows    check passed at both levels,
                          ``segment_s24`` is built.           unchanged.                          ``--record`` left the rows
                                                                                                  unchanged, ``--release`` passed.

E-3    medium    passed   With the slice count as a define,   Both checks read the count from     ``make axi-idle-proof`` and ``make
                          the AXI idle-term proof finds no    the level's design description and  reset-x`` with their cases at both
                          numeric default, and the four-      pass its defines to Yosys and       segment levels: the slave's limit
                          state reset check evaluates the     Icarus, once for each segment       at 24 and at 28 slices, and the
                          literal default and runs Icarus     level, and fail where the           define ignored at 24 slices, each
                          with no define, so it checks the    elaborated count differs.           fail as they should.
                          28-slice RTL at ``segment_s24``.

E-4    low       passed   CI allowed 45 minutes and left out  CI runs the derivative's lock,      CI's time, 605 s in a rehearsal in
                          the derivative's mutants and        design, bench, mutants and          a fresh clone
                          coverage, so a change that weakens  coverage beside the released        (runs/derivative_s24.rst); mutants
                          the 24-slice path of the shared     levels', places ``tile_s24`` from   and coverage at ``tile_s24`` (100%
                          testbenches would pass CI.          the tile's scan database with its   and 100%, 100% and 100%) and
                                                              checks and ``--early``, and keeps   ``segment_s24`` (100% and 95%,
                                                              the 20-minute aim.                  99.7% and 99.5%).

F-1    high      passed   At 24 slices a write to 0x060 with  The ``clk`` side's reset is         reset_order run of the patched
                          READY raised at ``cfg_clk`` edge    ordered two edges behind the        segment testbench, which fails on
                          88 and ``rst_n`` low in cycles 88   slave's view of the pin: two more   the released RTL; sign-off of
                          and 89 completes its handshake at   stages behind the strip's reset     ``segment_eco`` and
                          edge 90, with the strip in reset    register, the last driving the      ``segment_s24_eco``.
                          from edge 89, and gets SLVERR at    strip's ``clk`` registers, the
                          edge 92. No port may accept a       bridge, the boundary banks and
                          transfer while the logic behind it  tile 0's ``south_rst_n``. The
                          is in reset, and the interface's    READY term is amended by G-1.
                          own reset table allowed it.

F-2    medium    passed   A FIR chain across the boundary     The A bank follows CEA1 at AREG =   boundary_areg run of the patched
                          with AREG = 1 in slice 0, stalled   2 and 3 and CEA2 at AREG = 1 and    segment testbench, with AREG = 2,
                          for one cycle by CEA2 with CEA1 at  0, selected by the strip's copy of  1 and 0 and the other A enable
                          1, loads the A bank during the      slice 0's AREG[1]. RSTA clears it   held at 0 and at 1, which fails on
                          stall and skips a sample. With      at every AREG.                      the released RTL; sign-off of
                          CEA1 at 0 the A cascade freezes at                                      ``segment_eco`` and
                          the boundary, because the bank                                          ``segment_s24_eco``.
                          follows CEA1 whatever AREG.

G-1    high      passed   With the two stages and READY       READY needs the pin, every stage    reset_order run with pulses of
                          checking only the pin,              of the reset chain and              two, three and four cycles at both
                          ``core_ready`` falls four edges     ``core_ready`` high at its          ``cfg_clk`` phases, VALID held
                          after the pin. With ``rst_n`` low   ``cfg_clk`` edge.                   across the pulse and presented in
                          in cycles 89 and 90 and a write                                         the first cycle after it, and both
                          presented in cycle 88, the pin                                          resets together. Its bad input is
                          reads high at edge 92 while                                             the two-stage chain with release
                          ``core_ready`` is stale, READY                                          1.3's READY term.
                          rises, and the handshake completes
                          at edge 94 as the bridge takes
                          reset (SLVERR). Pulses of two to
                          five cycles at both ``cfg_clk``
                          phases gave 12 such cases.

G-2    medium    passed   [frozen] holds unchanged what it    The [frozen] layers name what the   The frozen check, the segment
                          names, so listing the layers that   ECO leaves alone, M7 at least.      clock check and the spine check at
                          the ECO routes on fails on every    Only the changed nets are routed,   ``segment_eco`` and
                          new wire. An unheld detailed route  with the spine, the feed and every  ``segment_s24_eco``.
                          also moves neighbouring nets and    other net held as special wiring,
                          the M7 clock trunks, on which the   and the count of rerouted nets
                          10 ps tile-pin bound and the        covers the changed nets and those
                          ``cfg_clk`` balance rest.           of the removed cells alone.

G-3    medium    passed   A copy of AREG loaded on ``clk``    The copy is a ``clk`` register      Setup and hold at SS and FF in the
                          from ``s_axi_awaddr``,              loaded from the command that the    sign-off of both ECO levels;
                          ``s_axi_wstrb`` and                 bridge issues (slice 0, word 0,     boundary_areg run with a change of
                          ``s_axi_wdata`` misses setup by     strobe bit 0, data bit 1) and       slice 0's AREG under a partial
                          about 35 ps after their 1,176 ps    staged to change at the edge at     strobe and a write answered with
                          input delay. Loaded on ``cfg_clk``  which slice 0's attribute changes.  SLVERR.
                          at the handshake, it changes three
                          edges before tile 0 and takes the
                          writes answered with SLVERR in
                          G-1's case, which leave no tile
                          with the value.

G-4    low       passed   ``west_cea2[0]``'s port net has     The strip taps the buffer's output  The electrical check and timing in
                          one load, its port buffer. A        net, as for ``west_cea1[0]``, and   the sign-off of ``segment_eco``
                          multiplexer joined to that net      the longer net to tile 0's pin is   and ``segment_s24_eco``.
                          makes the port drive logic, and     timed.
                          the sign-off's port buffer item
                          fails.

G-5    low       passed   ``s_axi_aresetn`` alone, and an     They are regression tests that      reset_regress run of the patched
                          access in the first cycle after a   pass on both RTLs. Every other      segment testbench, passing on the
                          long reset, behave alike before     test of the ECO names a bad input   released and on the patched RTL.
                          and after the ECO (handshake at     on which it fails.
                          edge 122 and OKAY at 124 on the
                          released RTL), so tests of them
                          cannot fail on the released RTL.

=====  ========  =======  ==================================  ==================================  ==================================

The first review also raised the strip estimate to 24 µm, recomputed the tile
outline at about 63% so that the whole segment is at about 58%, and noted
that the column widens with SLICES. These corrections change no function and
need no test.

The review of the ECO's design also moved tile 0's ``south_rst_n`` to the
last new stage, because a write accepted at edge c + 2 would otherwise land
in tile 0 after its reset and survive it. It also asked that the ECO levels'
synthesised netlist be a new synthesis of the patched RTL, that CI apply the
patches before the ECO levels' checks and run the early check on the patched
netlist, and that the ECO's databases rebuild exactly from committed files.
