Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers with no part in it, each working concrete cases through it. A
second reading of the plan added cases S1 to S5, and rows from F1 on are
changes to the plan that later measurements called for. Rows C1 to C7 come
from the review of the revised clock plan (section Clock plan of the
floorplan), which a reviewer with no part in it worked through with the
requirements and the plan only. Rows C8 to C15 come from a second such
review, of the revised clock gating (wakes of their own for the datapath
units, the bank's control gate and the memory gate), rows C16 to C22
from a third, of the quiet close (a close without a marker while every
bank is empty, with the bin and FIFO pointer gates), and rows C23 to C28
from a fourth, of the clock tree stage's late taps and rebuilt receive
tree (section Tree of the floorplan), and rows C29 to C35 from a fifth, of
the clock tree that the tree stage builds itself for release 1.1 (section
Rebuilt tree). Each row
gives the failing
case, its severity, the fix, and the bench run, model or flow run that
covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hit of the closing bin accepted one cycle before the close is
       still in the noise pipeline when the window read runs, so the sum
       misses it and the later read-and-clear subtracts it.
     - serious
     - The merge sends a close marker down the hit path. Each bank queues
       its window commands when the marker arrives.
     - ``same_word``, Murphi protocol and pipeline models
   * - R2
     - The SRAMs hold random data after power-up, a core reset or the
       memory test, so every pad reads masked and every count 1023.
     - serious
     - All ten macros are cleared through port B after each core reset and
       each ``mbist`` exit, with the ports closed and ``tx_busy`` high.
     - ``resets``, ``mbist``, gate-level runs from random and all-ones
       starts
   * - R3
     - A synchronized SPI reset needs two SCK edges to release, so the
       first frame after reset loses two bits.
     - serious
     - The SPI shift register and bit counter are reset asynchronously
       while ``spi_cs_n`` is high.
     - ``spi``
   * - R4
     - Changing the window length or closing latency while bins are open
       leaves bins added and never subtracted, or skips closes.
     - serious
     - Both take effect only at a restart, which drains the queues,
       clears the accumulation memories and zeroes the sums.
     - ``window``
   * - R5
     - After a core reset alone the timer restarts at bin 0 while the tags
       are elsewhere, so every record is dropped.
     - serious
     - The first accepted record after reset aligns the timer to its tag.
       The core clock is frequency-locked at 23 cycles per bin.
     - ``resets``, ``records``
   * - R6
     - The transmit registers on ``clk_half`` shift at half the scan rate,
       and the divider makes ``clk_half`` follow scan data.
     - serious
     - ``test_mode`` selects ``clk`` for the ``clk_half`` domain, and the
       divider stays out of the chains.
     - ``scripts/scan_shift_sim.py``, all eight chains on the final
       netlist (``runs/008-routed-eco.rst``)
   * - R7
     - A noise row at the north edge left its channel only a 19.5 um slot
       beside the keep-out for at least 156 bank result wires.
     - serious
     - The noise row faces a north band that needs no east exit. The banks
       face channels C1 and C2, which open into the east column.
     - first placed floorplan, ``runs/``
   * - R8
     - A MISO bit launched on the falling SCK edge has 5 ns against about
       5.4 ns of pad and clock delay.
     - serious
     - MISO changes on the rising edge one bit after the sampling edge,
       with the first bit driven when ``spi_cs_n`` falls.
     - ``spi``, ``spi_miso`` timing in sign-off
   * - R9
     - A 0.5 ns macro clock lead leaves several hundred macro input pins
       short of the 1.0 ns hold at the slow corner.
     - serious
     - The macro clock lead is about 0.9 ns at the slow corner on the
       routed layout, set from the SRAM's own timing at its pins
       (floorplan, section Macro branch), where the read path gains it and
       the issue and write data paths lose it. The first bounds (at least
       0.82 ns for port B hold at the slow corner, a 0.16 ns hold at the
       fast corner) came from placement parasitics; routed, at a lead of
       0.760 ns, the slow corner's hold at the macro pins keeps 0.19 ns on
       the functional pins and 0.03 ns on the BIST pins, and the fast
       corner's SRAM hold reaches 0.64 ns, so the short paths
       into the SRAM take hold buffers placed with both corners loaded
       (row C8).
     - ``runs/012-two-corner-hold.rst``, ``make sram-timing`` on the
       routed layout; SRAM input setup and hold in the sign-off run
   * - R10
     - One occupancy flag decided both window commands, so a bin could
       leave the window without being subtracted.
     - minor
     - Each window command is gated by its own bin's flag.
     - ``same_word`` (window 2, hits in one bin)
   * - R11
     - The latency goal looked only at the workload run, while the longest
       wait is in the one-layer run.
     - minor
     - Every run with traffic prints its worst latency, and the goal is the
       maximum over runs.
     - all bench runs with traffic
   * - R12
     - BIST_EN could change with enables active during a reset in the
       memory test or while scan shifts.
     - minor
     - Enables are forced low in reset and test mode, BIST_EN is held in
       shift mode and changes only with both enables low around it.
     - ``mbist``
   * - R13
     - Receive data is valid 1.0 ns after ``rx_clk`` while the clock path
       to the capture registers is about 1.35 ns, so hold fails.
     - minor
     - A planned delay on each receive input, or capture registers placed
       where the wire supplies the delay.
     - ``runs/008-routed-eco.rst``, receive inputs held in ``func`` and
       ``shift`` at every corner
   * - R14
     - The cell ceiling of 64,000 is twice the estimate.
     - minor
     - No change. The ceiling allows for synthesis settings. The count is
       tracked from the first synthesis.
     - ``runs/`` cell counts
   * - S1
     - A restart that lowers the closing latency from 4 to 1 leaves bins
       17 to 19 with hits and flags that never close, and their later
       subtraction drives a sum below the truth.
     - serious
     - A restart clears every accumulation word and every occupancy flag,
       not only the old window's bins, and realigns the timer.
     - ``window``
   * - S2
     - Loading the bin timer with tag plus latency closes the first bin one
       boundary after its first record, whatever the latency.
     - serious
     - The timer is loaded with the first accepted tag itself. Tags up to
       ``AHEAD`` bins after the current bin are accepted.
     - ``records``, Python model tests
   * - S3
     - The trigger port has no start marker, so a receiver cannot tell
       0x050000, 0x000500 and 0x000005 apart among idle zeros.
     - serious
     - Bit 23 of every word is a start bit that is always 1, and idle
       beats are 0x00.
     - every bench run that checks trigger words
   * - S4
     - Leaving the memory test clears the SRAMs but keeps the old window
       sums, which stay too high until a reset.
     - serious
     - An ``mbist`` exit also resets the queues, flags, sums and bin timer
       alignment before ``tx_busy`` falls.
     - ``mbist``
   * - S5
     - Metal fill can enter the analog keep-out after the only check of
       it, which runs on the placed design.
     - serious
     - The fill step leaves Metal1 to Metal5 out of the keep-out, and the
       final GDS is checked for any such shape inside it.
     - ``scripts/keepout_gds.py`` on the final GDS, 0 shapes
       (``runs/008-routed-eco.rst``)
   * - F1
     - With the planned FIFO depth of 8, a sender may start five more
       records after the FIFO reaches the mark, so the mark can be at most
       3. A write-side count of 3 is reached at full rate with the FIFO
       nearly empty (14.4 records per bin), and a read-side count of 3
       starves the one-layer bank after each busy period (18.69 hits per
       bin).
     - serious
     - Each receive FIFO holds 16 records, and ``tx_busy`` rises at a
       read-side count of 8, which leaves room for the eight records that
       can still arrive.
     - ``workload``, ``one_layer``, ``overflow``, unit test ``rx_fifo_tb``
   * - C1
     - The partial-load ratio cannot reach 40% with the gating of the plan.
       One wake opens the merge, the noise banks, all eight accumulation
       banks and the window engine, and at partial load a record still
       arrives about every 9 cycles while every bin still closes and sends
       its marker to all banks. With the tree's partial share at the 0.47
       of the first routed layout, partial load stays at or above 40.4%
       whatever the tree costs.
     - serious
     - The tree of small buffers brought the tree stage to 42.7%
       (``runs/009-clock-power.rst``), and the RTL is changed for the
       rest. The ingest, accumulation and window gates each take a wake
       request of their own. An accumulation bank handles a close marker
       whose closing and leaving bins are both empty on a control gate
       beside its bank gate, with the same done pulse and layer sum, and
       leaves the bank gate closed. The window settings, which change only
       at a restart, sit behind their own gate. The ratios on the final
       netlist wait for the next rebuild.
     - ``idle``, ``partial`` and ``workload`` with the gate rules of
       ``make bench``, ``tests/unit/run_gate_rules.sh``, ``make
       power-ratios`` on the final netlist
   * - C2
     - The macro lead window at the slow corner (0.82 to 0.90 ns) was
       taken without derates, from one tree, and the lead sits on its
       upper edge. 5% OCV on the unshared branches, the 1.0 ns hold of the
       specification or the 1.44 mm spread of the macro taps each closes
       it.
     - serious
     - The bounds are stated as placement figures without derates. The
       sign-off run times every macro pin with extracted wires and 5%
       derates at both corners, and the routed ECO closes any miss with
       the paths' own slack.
     - ``runs/010-clock-rebuild.rst``, sign-off setup and hold at every
       corner
   * - C3
     - Port B is on the early branch too, so the bank update path (read
       register, forwarding mux and increment to ``B_DIN``) loses the
       0.9 ns lead.
     - serious
     - No change. The update path has 7.55 ns less the SRAM's setup, and
       its slack is reported with the sign-off run.
     - ``runs/010-clock-rebuild.rst``, sign-off setup at the slow corner
   * - C4
     - In ``shift`` mode the chains hop between the core, receive, SPI and
       half-rate trees, which the muxes join onto ``clk`` without a
       lockup latch, so a hop can miss hold.
     - serious
     - The test inputs of the muxes are delayed to the core latency, and
       hold in ``shift`` mode is repaired at the tree stage (the flow
       constraints leave ``test_mode`` free) and in a routed ECO round at
       the fast corner.
     - sign-off hold in ``shift``, ``make scan-shift-sim``
   * - C5
     - The forwarded ``tx_clk`` leaves the divider straight for its pad,
       while the beats clock after the half-rate tree, so the 1.446 ns
       window between them at the pins has no stated budget.
     - minor
     - The tree stage delays ``tx_clk`` in front of its pad to 0.3 ns
       ahead of the latest beat, and the port budgets are timed against
       the generated clock at the pin.
     - sign-off port budgets in ``func``
   * - C6
     - A high ``spi_cs_n`` resets the SPI shift register in ``shift`` mode
       and empties the chains through it.
     - minor
     - No change. The shift constraints, the integration notes and the
       scan simulation hold ``spi_cs_n`` low through shift.
     - ``make scan-shift-sim``
   * - C7
     - The chain length of about 676 flops does not match the chains of
       the netlist.
     - minor
     - The floorplan gives the stitch's rule, 802 flops in chains 0 to 6
       and 801 in chain 7, 6,415 in all on the release 1.1 layout, which
       the scan simulation counts on the final netlist. The 5,414 flops of
       the sizing table belong to the first synthesis.
     - ``make scan-shift-sim``
   * - C8
     - The macro clock lead has no margin. The plan's bounds (at least
       0.82 ns for port B hold, at most 0.90 ns for port A issue) leave an
       80 ps window before routing, and 5% of derate on about 2.5 ns and
       1.6 ns of insertion after the root would move each bound by about
       0.2 ns. A gate cell now starts the branch.
     - serious
     - Changed after ``runs/011-wakes-and-memory-gate.rst``, where the
       routed lead came to 0.760 ns at the slow corner and 0.266 ns at the
       fast one and left 675 fast-corner hold misses, most at the macro
       pins, whose buffers then cost 0.75 ns of setup. The window of row
       R9 is dropped: the lead is now read from the routed SRAM pin timing
       (``make sram-timing``), where the read path gains it and the issue
       and write data paths lose it at the slow corner, and it aims at
       about 0.9 ns routed, with the 0.27 ns that routing takes off it
       allowed for at the tree. The SRAM's hold at the fast corner (up to
       0.46 ns on ``B_DIN``, 0.64 ns on the address) exceeds what any such
       lead gives there, so those hold buffers go in with both corners
       loaded (floorplan, section Hold repair). Separate leads for
       ``A_CLK`` and ``B_CLK`` would gain little: both ports' paths bound
       the lead at the slow corner, and the fast misses are on both.
     - ``runs/012-two-corner-hold.rst``, ``make sram-timing``, sign-off
       ``slack`` at every corner, ``make clock-report``
   * - C9
     - The accumulation wake seemed to leave out a bank's weighing and done
       flags, so an occupied close at the end of traffic would stop before
       its layer sum loads and its word would leave past 32 cycles.
     - serious
     - No fault in the RTL, whose bank busy flag covers the registered
       marker, the weighing and the done flags. The specification now says
       so in the wake table.
     - ``workload``, ``partial``, ``window`` with the gate rules
   * - C10
     - The memory gate could stop the first sweep write after a reset if
       its enable flop were cleared by reset, and word 0 of every macro
       would keep its power-up contents.
     - serious
     - No fault in the RTL. Both flops of the memory gate are set by reset,
       like every enable flop, and the specification now says so.
     - ``resets`` with the gate rules, which fail any edge that the memory
       gate stops while a macro enable is high
   * - C11
     - Idle is measured from reset, before the timer aligns. After traffic
       the timer stays aligned, a bin closes every 23 cycles and each close
       wakes the ingest, accumulation and window gates, the control gates
       of all eight banks and the transmitter. About 250 flop edges per
       cycle would add at least 0.43 mW.
     - serious
     - Open, and partly fixed. The ``idle_after`` run measures idle with
       the timer aligned after full-rate traffic, 4.72 mW (23.7% of full
       load) on the final layout of ``runs/014``. Commit 144283b adds the
       quiet close: a close while every bank's occupancy flags are clear,
       no credit is taken and no hit leaves sends no marker, and the window
       engine forms its empty word from a count of its own, so the ingest,
       accumulation and memory gates stay shut. The bin registers and the
       receive FIFO pointers sit behind gates for their events. On the
       rebuild of ``runs/015`` idle after traffic takes 0.29 mW more than
       idle from reset, against 1.85 mW before, but it draws 16.2% of full
       load, because the clock balance put 32 delay cells ahead of the four
       new event gates on nets that switch in every cycle, which raised
       every load and took partial load to 40.1%. The interface's bin timer
       section states when a record near a boundary can be judged in either
       bin.
     - ``idle_after``, ``quiet``, ``make idle-after-power``
       (``runs/015-quiet-close.rst``)
   * - C12
     - The window settings could be applied by the memory test, which also
       flushes the window engine.
     - minor
     - No fault in the RTL. The settings load only on the flush that a
       restart enters from the drain state, and the datapath chapter now
       says the flush of a restart.
     - ``mbist``, ``window``
   * - C13
     - The bin timer's gate, open while aligned, could not pass the
       aligning edge.
     - minor
     - No fault in the RTL. The timer's gate opens for the aligning record
       as well, and every run with traffic aligns.
     - every run with traffic
   * - C14
     - The aligning edge comes one edge earlier than the interface stated
       when a record reaches an awake merge, for example a few cycles after
       a malformed record or while a noise scan runs.
     - minor
     - The interface's bin timer section now gives every such case. The
       bench takes the earlier edge in the noise scan case.
     - ``noise``, ``records``
   * - C15
     - At partial load the ingest gate, and with it the memory gate, never
       closes, so the macro branch and all twenty macro clock pins toggle
       while at most four macros are in use.
     - minor
     - Open, not built. The memory gate serves idle. Gating each macro row
       at its tap from the stages ahead of each macro enable would serve
       partial load, an RTL change under the locked bench. The fifth
       review estimates 0.10 to 0.15 mW at partial load for the two or
       three rows without traffic, 0.6 to 0.9 points of the partial ratio
       of release 1.1 (37.8% of 19.56 mW on its final layout): worth its few cells, but short of the
       35% target on its own. It needs the bench, coverage and mutants run
       again on the changed RTL, which release 1.1 did not take on.
     - ``make power-ratios``; ``runs/019-release-1-1.rst`` (partial ratio
       of release 1.1)
   * - C16
     - Idle after traffic must be measured on its own, since the idle run
       starts from reset with the timer never aligned. After traffic the
       window gate still opens for every quiet word, and the first rate
       period end scans both noise memories for 512 cycles with their
       enables high.
     - minor
     - The ``idle_after`` run measures it over 4,000 quiet cycles after
       every bin with hits has left the window, which end before the first
       period end. Once a period has passed without hits the scans are
       skipped, so the scan is a single event after traffic. The window
       gate opens for four edges around each quiet word, which the
       datapath chapter now says, and the floorplan's power budget names
       the trees that run after traffic.
     - ``idle_after``, ``make idle-after-power``
   * - C17
     - The timer's phase gate is said to be open while the timer is
       aligned, so it would be shut on the aligning edge and could not load
       the count of 0 there. Either count could also move on the edge that
       the reset flop lets through.
     - minor
     - No fault in the RTL. The gate also opens for the aligning request,
       and no load condition of either count holds in reset. The
       specification now says both.
     - ``records``, ``mbist``, ``resets``, ``quiet``
   * - C18
     - The specification put the quiet word one edge earlier than the
       datapath chapter, which would give 15 or 16 cycles of latency.
     - minor
     - Text only. Both now give the edge after the capture of the last done
       pulse of a marked empty close, where the tower stage loads.
     - ``quiet``, ``idle_after`` (every quiet word timed 17 or 18 cycles
       after its close)
   * - C19
     - If the timer learned of a restart or a memory test through a
       register, a boundary one cycle after ``ready`` falls could still
       close a bin, and a quiet pulse in flight would not be covered by the
       registered busy flags before the drain's guard ran out.
     - minor
     - No fault in the RTL. The merge takes ``ready`` straight from the
       core control's register, and the drain reads the quiet pulse and
       the count combinationally, in the cycle in which the pulse is high.
     - ``quiet`` (restarts 9, 7, 5 and 3 cycles before a quiet close and a
       marked close, ``mbist_en`` 0 to 13 cycles after)
   * - C20
     - The open points of the specification said that the reset net feeds
       the gate enables of the merge and the window engine, which the
       datapath chapter contradicts.
     - minor
     - Text only. Only the two handshake gates of the register file take
       the reset net, and the open point now says so.
     - ``make bench`` (every run starts with the reset net low)
   * - C21
     - The interface's bin timer section gives the windows in which a
       record can be judged in either bin as a few cycles, and its sleep
       condition missed the coming close's leaving bin.
     - minor
     - The sleep condition now runs from the leaving bin of the coming
       close to the newest bin that a tag can reach. The windows stay
       stated in words; the bench takes them from its own crossing bounds.
     - ``quiet``, ``records``
   * - C22
     - The quiet close and the tower stage were written for eight banks,
       while the layer count is a parameter.
     - minor
     - Text only. The RTL reduces over ``LAYERS`` banks, and the text now
       says every bank.
     - ``make bench`` at ``LAYERS`` 8
   * - C23
     - A tap up to 1 ns early takes that time off the setup of the gate's
       enable, and a chain below the gate moves only its registers.
     - serious
     - No change to the rule. Every timing repair after the tree stage and
       the sign-off time each enable at its moved pin. On the tree of
       ``runs/016-free-tree-taps.rst`` the six tapped groups ended between
       0.06 ns early and 0.31 ns late against the latest group, so no
       enable lost more than 0.06 ns against a balanced gate.
     - ``runs/016-free-tree-taps.rst`` (setup in every mode at slow)
   * - C24
     - A candidate is timed before the move, and the new wire makes the
       net and its other loads later than judged.
     - minor
     - No change. The stage prints each group's offset after the moves and
       hold repair covers the paths into a late group. The FIFO B read
       pointer's group ended 0.31 ns late, 0.06 ns beyond the window.
     - ``runs/016-free-tree-taps.rst`` (hold at fast in every mode)
   * - C25
     - The plan did not say what a pin gets when no net qualifies.
     - minor
     - Text only. Such a gate keeps the chain in front of it, as before
       the change (the transmitter's pending gate, 3.3 ns, and the receive
       mux's clk input, 1.7 ns, on the tree of ``runs/016``).
     - ``runs/016-free-tree-taps.rst``
   * - C26
     - The rebuilt receive tree is built by count, with no bound on a
       leaf's wire or slew, over port edges that the plan put 800 um apart
       and that could be longer.
     - minor
     - No change. The far-load split (150 um) runs after the rebuild, and
       the doubled spacing is assigned after it. The capture registers of
       one port span at most 1.2 mm on this floorplan. Clock pin slew is
       judged by the sign-off at typical (150 ps).
     - ``runs/016-free-tree-taps.rst`` (clocks and electrical groups);
       ``runs/017-capture-chains.rst`` (both groups pass with the capture
       chains)
   * - C27
     - The receive mux's clk input keeps a chain that switches in every
       functional cycle, and the taps change shift-mode hold across the
       receive, SPI and half-rate domains.
     - minor
     - Closed in release 1.1. The rebuilt tree, the default since release
       1.1, hangs the receive mux's clk input on the clk pad's buffer with
       no chain, since the receive registers already clock later than the
       core registers in shift mode. The buffers that carry clk to the
       three test inputs draw 0.028 mW at idle at the tree stage of release
       1.1 (0.17% of full load, read at the tree stage; not split by branch on the final layout), which is all that a gate on
       the test inputs could save, so that gate is not worth its cells and
       is not built. Shift-mode hold is repaired in ECO round 3 and judged
       at every corner.
     - ``runs/016-free-tree-taps.rst`` (hold in ``shift``);
       ``runs/017-capture-chains.rst`` (round 3 at both corners, ``shift``
       hold met at every corner); ``runs/019-release-1-1.rst`` (test input
       branch of ``make clock-power``, ``shift`` hold in the sign-off)
   * - C28
     - The timer's phase gate, open in every cycle after traffic, might
       keep its chain because the change picks gates by enable slack.
     - minor
     - No fault. Its enable cannot spare the delay, so it is among the
       tapped gates.
     - ``runs/016-free-tree-taps.rst`` (clock balance log)
   * - C29
     - The macro taps climb the street over 1.4 mm, so the lower rows' pins
       could clock up to 1 ns apart from the noise row's, and the lead
       would differ by that much between macros.
     - serious
     - No fault on the rebuilt tree. Each band has its own repeated run
       from the branch root and each macro its own buffer beside its pins,
       and the clock report reads the spread of the 40 macro clock pins.
       ``make sram-timing`` times every macro's paths at slow and fast.
     - ``runs/018-short-clock-tree.rst``, ``runs/019-release-1-1.rst``
       (clock report, SRAM timing)
   * - C30
     - The lead of 0.9 ns does not balance read against issue on the SRAM
       table of runs/011, and the plan says both that the macro branch is
       spaced and that it is not.
     - serious
     - The branch behind the memory gate is spaced (the tree stage's rule
       for the trees that switch with any traffic), and the sentence in
       the macro branch section is corrected. The lead stays aimed at
       1.15 ns at the tree stage. The table is of runs/011 before its ECO,
       and the sign-off of release 1.0 met every macro path with 0.919 ns.
       On release 1.1 the routed lead is 1.248 ns at slow and every macro
       path is met in the sign-off's slack group.
     - ``runs/019-release-1-1.rst`` (clock report, SRAM timing, slack
       group)
   * - C31
     - The partial ratio budget does not close when the gated trees get
       shorter, because the trees behind the unit gates switch at partial
       load as at full load while the bank-level trees are cut.
     - serious
     - Confirmed. The rebuilt tree with the slew repair (attempt C) read
       40.5% at partial load and 14.5% at idle at the tree stage, against
       35.1% and 10.2% for the tree of release 1.0. Release 1.1 sizes the
       buffers of the trees below the unit gates, which switch at partial
       load as at full load, one step smaller than those below the second
       gate level, and drops the repair pass: 35.1% and 10.3% at the tree
       stage, 37.8% and 12.4% on the final layout, against the
       specification's 40% and 15%. The 35% target of release 1.1 stays
       open.
     - ``runs/018-short-clock-tree.rst``, ``runs/019-release-1-1.rst``
       (power ratios, clock power by branch)
   * - C32
     - The rebuilt receive tree drives a whole die edge of capture
       registers from leaves of ``sg13g2_buf_4`` and one ``sg13g2_buf_8``
       over millimetres, beyond the 0.20 ns clock-path limit.
     - serious
     - Open in release 1.1. Leaves and branches take the larger cell where
       a pin is over 100 um away and every run over 600 um gets repeaters,
       but the slew repair pass that covered the receive nets is off, since
       it took the power ratios over the specification's limits. ``make
       clock-slew`` reads every receive tree pin and lists those over.
     - ``runs/018-short-clock-tree.rst``, ``runs/019-release-1-1.rst``
       (clock slew check)
   * - C33
     - The spread target is undefined for registers offset on purpose
       (divider, memory test sequencer, synchronizers), and a tolerance
       of 0.25 ns per level could stack to 1.25 ns.
     - minor
     - The spread is read over the functional ``clk`` registers, and the
       registers outside 0.6 ns are listed by group with their reason in
       the run record.
     - ``runs/019-release-1-1.rst`` (clock report and offsets)
   * - C34
     - In shift mode the receive registers clock later than the core
       registers, so every scan link from a core register to a receive
       register is a hold path at the fast corner.
     - minor
     - The receive mux's clk input takes the earliest clk there is, and
       shift-mode hold is repaired with both corners at the tree stage
       and in ECO round 3. Lockup latches would be an RTL change and are
       not built.
     - ``runs/019-release-1-1.rst`` (hold in ``shift`` in the sign-off)
   * - C35
     - The floor is derived for one gate level, while the latest group
       sits behind three or four, and the repeater spacing of the plan
       differs from the one of the floor.
     - minor
     - The floor is given as the floor of one gate level, with the cost
       of each further level beside it, from the stage delays of the built
       tree at one repeater spacing.
     - ``runs/018-short-clock-tree.rst`` (tree stage trace); the floorplan's
       Rebuilt tree section (trace of release 1.1's tree stage)
