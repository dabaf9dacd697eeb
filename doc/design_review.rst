.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

########################
Caorle-BRX Design Review
########################

Each fault found in the plan is listed below with its failing case, its
severity, the fix now in the specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Counted from the adc_clk edge that captures the boundary sample, a swap
       that fetches contexts and dumps sums serially at the boundary takes 73
       to 76 core cycles at N = 10, over the 64-cycle limit.
     - Serious
     - Contexts are prefetched into shadow registers during the slot, and the
       sums are dumped to A0 and A1 in parallel, 50.4 cycles at N = 10.
     - test=swap, SEQ_SWAP at every boundary and the RTL assertion, also at
       N = 10
   * - DR-2
     - A host writing a new beacon's three context words into S over 300
       cycles can be overwritten by the loop processor, used with the old
       context's sums, or read half-written.
     - Serious
     - Staging registers with a go bit, installed by the loop processor at its
       next pass over the slot. Direct S writes only while the sequencer is
       stopped.
     - test=tracking, hand-over at each point of the pass
   * - DR-3
     - With the pop at shift-out but the fetch a frame earlier, a push inside
       the fetch window loses an entry, an empty low word tears an entry, and
       bursts repeat entries.
     - Serious
     - Speculative read pointer advanced at fetch, pop when the high word is
       shifted out, roll-back at the rise of spi_cs_n, empty marker.
     - test=spi, pushes inside the fetch window, bursts, aborted reads
   * - DR-4
     - A spi_cs_n rise 20 ns after the last falling edge clears the received
       word before the core takes it, and an odd frame count makes a false
       frame at the rise.
     - Serious
     - spi_cs_n clears only the bit counter and shift register. The toggles and
       held words are reset by rst_n alone.
     - test=spi, earliest legal spi_cs_n rise, odd frame counts, and
       test=resets, frames during rst_n
   * - DR-5
     - A sample soft reset with both FIFO pointers at 6 lets the core read a
       stale sample and then count 9 words, and a core reset loads gain code 0
       in mid-slot.
     - Serious
     - Each crossing is reset from either domain's reset, released through
       each side's synchroniser, and the host restarts the schedule. The slot
       configuration toggle is reset with the core datapath alone, and the
       sample side takes it as it stands 3 edges after its own reset and
       ignores the held data.
     - test=resets, each reset alone in mid-traffic, at minimum length and in
       each cycle of a transfer
   * - DR-6
     - In shift mode a 1 shifted through a soft reset bit, the BIST hold or
       spi_cs_n resets the registers of the chains being shifted.
     - Serious
     - In test mode all asynchronous resets are rst_n, through a test
       multiplexer after each reset source, and the requests into the sample
       and crossing reset synchronisers are rst_n alone.
     - scan shift simulation through every chain, spi_cs_n at both levels
       (``make scan``), which found the synchroniser requests
   * - DR-7
     - F0, T and F1 in the north row are 1,788 um wide in a core of 1,865 um,
       leaving less than one halo beside T, and the die was taken as 2.5 mm.
     - Serious
     - T moves to the centre band with prefetched reads, and the die is
       derived from the pad, seal ring and core ring offsets (specification
       12.2).
     - scripts/check_floorplan on the first placement
   * - DR-8
     - The macro inputs need up to 1.03 ns of hold, so with a balanced clock
       about 1,280 pins miss hold and need up to 2,600 cells that the sizing
       left out.
     - Serious
     - Macro clocks are scheduled early within the skew target, and the hold
       cells are counted in the outline before N is set (specification 12.2).
     - post-tree hold at both corners, hold cell count in the run record
   * - DR-9
     - A gain code read at the boundary reaches fe_gain two to four samples
       into the slot.
     - Minor
     - The next slot's gain is sent during the slot and applied by the slot
       timer on the boundary edge.
     - test=swap, fe_gain on the boundary sample's edge
   * - DR-10
     - A search and a code spectrum pass were counted as 41,340 cycles, more
       than the 40,000-cycle virus window.
     - Minor
     - The window holds the search and the start of the next PRN's code
       spectrum pass, which together fill it.
     - test=workload, engine busy through the window
   * - DR-11
     - Metal5 straps in the butterfly channel cross no Metal1 rail, so they
       feed no cells and take the crossbar's tracks.
     - Minor
     - Metal5 straps over the SRAMs only. TopMetal1 pitch, width and via
       arrays set the channel's IR drop.
     - IR map of the virus workload, before and after the fixes
   * - DR-12
     - A BIST read launched on a separately gated A_BIST_CLK is timed from the
       wrong clock, because the Liberty views time DOUT from A_CLK.
     - Minor
     - Each wrapper drives both clock pins of a port from one gated net.
     - setup on the SRAM DOUT paths in mode mbist at the slow corner
   * - R2-1
     - A write of three data frames that sets CTRL.core_reset leaves the SPI
       frame toggle at 1 while a core-side reset clears its copy, so the write
       repeats when the reset ends.
     - Serious
     - The SPI handshakes on both sides are reset by rst_n alone, and accesses
       to logic in soft reset are refused.
     - test=spi: a three-frame write whose last frame sets CTRL.core_reset,
       then the access in the first frame after the reset ends and a read
       5 us later (no repeated write); test=resets
   * - R2-2
     - A search after BIST for the same PRN multiplies by BIST data left in C,
       and a core reset during a context write-back leaves a channel with
       mixed words.
     - Serious
     - T, S and C are undefined after any core reset or BIST run,
       spectrum_valid is cleared and the sequencer stopped, and the host
       reloads T and S.
     - test=acquisition: a core reset and then a BIST run between searches of
       the same PRN, each followed by reloading T and S and a search that must
       run the pass first and match the model
   * - R2-3
     - A capture started 3,000 samples into a slot gives a peak phase 375
       chips away from the slot-based phase that tracking uses, and runs into
       the next slot.
     - Serious
     - Capture starts at the selected slot's tagged first sample, the phase is
       relative to it, and the captured slot and visit are reported.
     - test=acquisition, start in mid-slot, phase and visit checked
   * - R2-4
     - A search started 300 cycles after a PRN write captures into F0 to F3
       while the code spectrum pass still uses them.
     - Serious
     - One acquisition controller runs pass, capture and search in sequence
       and refuses PRN writes and starts while busy.
     - test=acquisition, PRN write and start back to back, PRN write during
       capture
   * - R2-5
     - A host that skips two slots at N = 10 meets a full measurement FIFO,
       where a stall stops tracking and an overwrite tears an entry.
     - Serious
     - A push into a full FIFO drops the new entry whole, sets a sticky
       overflow bit and does not stall.
     - test=tracking, no reads for two slots, overflow and swaps checked
   * - R3-1
     - Idle after the idle gating that moves the measurement FIFO entries
       behind the loop processor's gate and clocks channels only on the used
       dump chain. Run 15's idle window is credited with everything that
       change can remove: the entries (5.20 mW), the 113 ungated tree cells
       that fed them alone (2.07 mW), all 180 ungated tree cells that fed them
       beside other sinks (4.65 mW), and all channel logic and gated tree
       (0.26 mW). At least 15.36 mW of the 27.54 mW remains. The tree cells
       run alike in both windows, so the workload falls to at most 83.34 mW,
       and the ratio stays at 18.4% or more against 15%. The 426 ungated tree
       cells that feed no entry draw 8.43 mW (10.1% of that workload) by
       themselves, and 187 of them are delay buffers (2.30 mW) that pad the
       ungated sub-tree up to the gated sub-trees' insertion.
     - Serious
     - Run 19 measured 20.6% (14.66 of 71.08 mW), with the leaf clock
       buffers made smaller. A saving that comes off both windows must be at
       least 4.70 mW to reach 15%. Registers that hold through idle in the
       register file, sequencer, FIFOs, acquisition commands and 256-word
       wrappers now have register gates (specification section 3.4), which
       take 872 registers off the ungated clk_core tree (1,143 to 271 in
       synthesis), and with them most of that tree's leaves and padding.
       Runs 23 and 25 measured 10.0% (5.51 of 55.10 mW in run 25); the
       ungated clk_core tree draws 3.41 mW in idle with 237 cells, 144 of
       them delay buffers (run 19: 426 cells, 187 delay buffers).
     - ``make idle_ratio`` on run 25, test=idle and test=workload windows,
       with the clock tree classes (``runs/23_closure.rst``)
   * - R3-2
     - The nine unit clock gates are fixed side by side at the register centre
       so that no ungated trunk runs toward them. In run 15, where the placer
       set each gate beside its registers (the acquisition gate at
       y = 1,807 um, the channel gates at 646 to 1,168 um), a single ungated
       tree buffer fed gates alone, drawing 0.030 mW in idle. Every other
       trunk toward a gate also fed ungated registers and stays. The fixed
       placement can therefore save at most 0.030 mW, 0.2% of the 13.5 mW idle
       limit.
     - Minor
     - Runs 18 and 19 were built with the gates fixed. Run 18 drew 0.04 mW
       in the gated tree in idle, its acquisition sub-tree came out 0.4 ns
       deeper and the skew with derates rose to 0.687 ns (0.576 ns in run
       15). The fixed placement was removed, and the placer sets each gate
       beside its registers again (specification section 12.5). In run 25
       the gated tree draws 0.075 mW in idle, and the skew with derates is
       set by pairs between the ungated register tree and the sequencer and
       channel sub-trees, not by the acquisition tree (``runs/23_closure.rst``
       section 4).
     - Clock tree classes and ``make skew`` at the slow corner, run 25
   * - R4-1
     - The register gates are credited with 683 registers at 6.5 uW each,
       4.44 mW. The gated registers were clocked in the workload window too,
       where their events are as rare, so the saving comes off both windows:
       (14.66 - 4.44) / (71.08 - 4.44) is 15.3%, over 15%. A register's own
       clock energy in the typical Liberty is about 4.2 uW, so with the 872
       registers now gated the flops alone give 16.3%, and the pass rests on
       the leaf buffers and padding below the gates.
     - Serious
     - The saving is stated against both windows (R3-1). The gated registers
       take their share of the ungated tree with them, which run 19's classes
       put at 7.7 mW for 1,143 registers. If the run still misses, the BIST
       bus registers of S, A0 and A1 (164 registers) can take a gate opened
       by ``bist_en`` or its registered copy, since the macro ignores that
       bus while BIST is off. Run 25 passed at 10.0% (5.51 of 55.10 mW), so
       that gate was not added. The workload fell with the idle (71.08 to
       55.10 mW), as the review expected.
     - ``make idle_ratio`` on run 25, test=idle and test=workload, with the
       clock tree classes
   * - R4-2
     - The leaf floor of 0.20 ns pads the ungated register leaves like any
       other. An ungated leaf whose earliest register arrives 0.25 ns before
       the latest register got no buffer at the 0.30 ns floor and gets one
       buf_8 at 0.20 ns, which runs in every idle cycle (about 12 uW each, by
       run 19's 187 padding buffers at 2.30 mW).
     - Minor
     - None in the flow. The ungated tree now holds 271 registers, so few
       leaves are exposed, and the floor is kept for the skew. Run 25's
       clock tree classes give 144 delay buffers on the ungated clk_core
       tree (run 19: 187), 40 of them the test clock delay chains, and the
       whole ungated tree draws 3.41 mW in idle. A probe at a 0.10 ns floor
       (run 24, ``runs/23_closure.rst`` section 4) added 1,536
       padding buffers and moved the skew by 0.02 ns only.
     - Clock tree classes of run 25 against run 19, and ``make skew`` at the
       slow corner
   * - R5-1
     - The common clock trunk puts every clock gate at the hub. A leaf whose
       driver also feeds further leaf buffers got its delay ahead of that
       driver, so 134 registers sat behind two padding chains and the skew
       estimate at global route read 1.547 ns (run 26).
     - Serious
     - Registers on such a net get a leaf buffer of their own before any
       padding, so no chain delays another leaf.
     - Skew estimate at global route (run 29: 0.486 ns), ``make skew`` at the
       slow corner on run 31 (0.466 ns)
   * - R5-2
     - The walk up the tree stopped at the first delay cell, so every padded
       leaf dropped out of the leaf list. The second padding pass and the tree
       reports saw 2,634 of 8,755 sinks.
     - Serious
     - Delay cells count as tree cells in the walk and in the tree reports.
     - Tree reports of runs 27 to 29 count 8,755 sinks
   * - R5-3
     - At the hub every gate clock pin arrives at about 1.2 ns, while enable
       registers launch at up to 3.5 ns, so the clock-gating setup checks lose
       up to 1.7 ns (worst 0.027 ns after the tree-step repair in run 26).
     - Serious
     - None in the design. The checks are repaired with the other setup paths
       and are timed by sign-off in every mode.
     - ``slack`` in modes func and mbist on run 31 (60 of 60, +0.133 ns)
   * - R5-4
     - The 20 buf_8 stages ahead of each test clock multiplexer were sized
       for the old tree. With the multiplexers' test input on the ungated
       root, the sample and SPI registers came 1.71 ns after the core mean in
       shift mode, and 437 hold cells went onto paths into them.
     - Serious
     - The chain length is derived from the shift arrivals at the tree step,
       0.9 ns after the core mean as in run 25 (7 and 8 stages in run 29).
       Hold cells at the tree step fell from 1,105 (run 27) to 702 (run 28).
     - Port skew in mode shift and shift hold at the fast corner on run 31
       (``clocks`` 27 of 27, port skew 0.406 ns, shift hold +0.034 ns)
   * - R5-5
     - Each SRAM port is clocked with its input registers unless a read path
       needs it earlier. The read paths keep 1.3 to 3.2 ns, so no macro is
       early, and the macro inputs' hold (up to 1.03 ns at the slow corner)
       falls on hold cells instead of the schedule.
     - Minor
     - The schedule follows the skew target. Specification section 5.2 states
       the rule, and the hold cells stay within the 2,600 counted in the
       outline.
     - Hold cells at sign-off on run 31 against 2,600 (745)
   * - R5-6
     - The trunk moves only the pad and five stages (about 1.2 ns) into the
       shared path. About 2.0 ns of insertion and all the padding stay below
       the hub, so the 5% derates still cost about 0.17 ns.
     - Minor
     - None. The raw spread is held near 0.3 ns by the leaf padding, which
       leaves the target with derates reachable.
     - ``make skew`` and ``make insertion`` at the slow corner on run 31
       (0.466 ns; 0.292 ns without derates)
   * - R5-7
     - The specification described gates beside their registers, the nested
       twiddle read gate and early macro clocks, and R3-2 had withdrawn fixed
       gate placement after runs 18 and 19 (acquisition tree 0.4 ns deeper).
     - Minor
     - Sections 3.4, 5.2, 12.4 and 12.5 describe the trunk, the hub and the
       merged gate. R3-2's case is answered by the insertion split: the
       acquisition tree is the deepest sub-tree below the hub and sets the
       padding of the others.
     - ``make insertion`` on run 31 (``runs/26_clock_trunk.rst`` section 6)
   * - R5-8
     - No sub-tree reaches further than half the core only from its centre,
       which T occupies. From the hub, 122 um below the centre, the
       acquisition tree reaches 1,215 um north and the tracking trees
       970 um south.
     - Minor
     - None. The hub stands below T and its halo, and the reach over half the
       core (1,095 um) is the 122 um offset.
     - Trunk report of the tree step (``4_0_clock_trunk.rpt``)
   * - R5-9
     - The trunk's first stage was computed inside S and legalised 51 um
       away.
     - Minor
     - The first stage is moved beside the SRAM and halo that lie above the
       pad (1,685 um in run 28).
     - Trunk report of the tree step
   * - R5-10
     - Within 200 by 120 um of the hub stand about 51 buf_16 and 41 gates, and
       the two-site spreading missed the 41 gate drivers and 29 repeaters.
     - Minor
     - The spreading covers gate drivers and added leaf buffers too.
     - IR maps of run 31 (VDD 5.72 mV at an acquisition tree buffer at
       (1070, 2113) um, away from the hub)
   * - R5-11
     - A delay cell ahead of a buf_16 drives its input with a slow edge (up to
       0.143 ns on placement parasitics against the 150 ps clock slew limit).
     - Minor
     - Every padding chain ends in a buf_8 next to the leaf buffer.
     - ``clocks`` (clock pin slew) on run 31 (108.7 ps)
   * - R5-12
     - The tree above every gate grows from 236 to about 382 cells (trunk,
       hub and leaf padding), about 1 mW more in idle.
     - Minor
     - The ungated leaves are padded in delay cells where the gap allows,
       which switch less energy than buf_8 chains.
     - ``make idle_ratio`` on run 31 against 15% (11.3%)
   * - R5-13
     - Where a leaf's driver was not a buffer, the padding fell back to buf_8
       with the count worked out for a delay cell.
     - Minor
     - Such registers get their own leaf buffer first, as in R5-1.
     - Padding line of the tree step log by cell type
   * - R5-14
     - The twiddle read gate sat behind the acquisition gate. It now takes the
       ungated clock with the product of the read strobe and the acquisition
       gate's enable. The latch-based gate holds its enable while the clock
       is high, and the pair passes the same edges as the nested gates in
       function, datapath reset, scan shift, BIST and idle.
     - Note
     - None needed. A lock-step comparison of the old and new wrapper behind
       a unit gate (Icarus, 200,000 random cycles) found no mismatch and
       failed with the acquisition enable tied to 1; it is not part of the
       repository.
     - test=acquisition and test=bist on RTL and netlist, ``equiv`` on run 31
       (``bench``, ``gatesim``, ``equiv`` pass)
   * - R5-15
     - The double-width rule covers the pad and trunk nets, and the clock
       layer range sends every clock net that drives no register, the hub
       nets included, to Metal4 and Metal5, with vias down to each gate pin.
     - Serious
     - The hub nets keep the default rule, since they end on the gates'
       small clock pins. Run 30 then showed the fault in full: with the rule
       at double width on every layer, the second trunk net was left open at
       a trunk buffer's Metal1 pin and the pad net shorted to the pad's pin
       shape. The rule now covers Metal4 and Metal5 on the trunk nets alone.
     - ``routing``, ``lvs`` and ``parasitics`` on run 31 (all pass)
   * - R5-16
     - Procedures for balancing at sub-tree tops and the old SRAM schedule
       were left without callers, with comments that described the old tree.
     - Note
     - They are removed, and the comments describe the trunk.
     - Flow diff of commit 97adeed
   * - R6-1
     - Leaf padding added on the global route's wires came after that step's
       own timing repair, so raised capture leaves could miss hold and raised
       launch leaves setup, the clock-gating checks of R5-3 included, until
       the ECO on the routed database. Run 38 left the step at -0.170 ns.
     - Serious
     - The step repairs again after the padding, with an incremental global
       route (run 40: -0.020 ns).
     - Setup and hold at global route in runs 40 to 42, ``slack`` in every
       mode on runs 43 and 46 (pass)
   * - R6-2
     - The closing rounds end after a fixed count, and the leaves still short
       of their targets were only written to the log.
     - Moderate
     - The count of leaves more than 0.08 ns short goes into the tree and
       global route reports.
     - ``4_3_after_repair.rpt`` and ``5_1_global_route.rpt`` of runs 43 and
       46 (0 leaves short in each)
   * - R6-3
     - Drift between the tree step's estimates and the global route is only
       corrected upward, leaf by leaf, in buf_2 stages. A sub-tree that routes
       late raises every leaf tied to it by a timed pair.
     - Moderate
     - None in the flow. The cost is in the power figures, which are judged
       against their targets with these cells counted.
     - ``make clock_split`` and ``make idle_ratio`` on runs 43 and 46 (both
       power targets met)
   * - R6-4
     - Section 12.5 described release 1.0's padding, the margin was derived
       nowhere and the probes had no record.
     - Moderate
     - Section 12.5 describes the partner padding and derives the margin,
       and ``runs/32_clock_power.rst`` records runs 32 to 43.
     - Section 12.5 against the flow diff
   * - R6-5
     - An SRAM is one node in the padding targets, held at its schedule's
       floor, while ``make skew`` pairs each port's clock pin. The SRAMs are
       scheduled once, after the targets.
     - Minor
     - None in the flow. Each port is still clocked with its input registers
       (section 5.2), and the skew check reads every port's pairs.
     - ``make skew`` at the slow corner on run 46 (0.440 ns); on run 43 it
       could not run (R6-7)
   * - R6-6
     - The SRAM clock delays and the test clock chains stay buf_8 stages on
       the ungated tree and run in idle (run 31: 0.60 mW).
     - Minor
     - None in the flow. The ungated chain ahead of the root now carries part
       of the SRAM delay, and the idle target is met without the change.
     - ``sram_delay`` and ``test_chain`` rows of ``make clock_split``
   * - R6-7
     - The sub-tree padding chains stood on the gate drivers' pins and on the
       ungated root's input, inside the hub block of R5-10. In run 43 the
       router could not reach the last trunk stage's input among them, and
       sign-off found ``clock_trunk_net_3`` open (``routing`` and
       ``parasitics`` failed).
     - Serious
     - The chains stand ahead of the tree builder's root buffers, past the
       gate driver and its repeaters and below the ungated root, at each
       sub-tree's own middle.
     - ``routing`` and ``parasitics`` on run 44 (probe to the routed
       database), and ``routing``, ``parasitics`` and ``lvs`` on run 46
       (all pass)
   * - R6-8
     - The power split put the chain ahead of the ungated root under the pad,
       so the ungated row of the sub-tree table missed it.
     - Minor
     - That chain belongs to the ungated tree, whose top is the chain's input.
     - Sub-tree table of run 43
   * - R6-9
     - Five comments no longer matched the code (where delay goes, the delay
       cell's 0.23 ns, the root chain's reach, the SRAM pairs and the energy
       per ns).
     - Note
     - Corrected.
     - Flow diff
   * - R7-1
     - The metal-only ECO stage rewired 93 nets that the patch did not name
       (87 of them clock nets) on run 46, and nothing failed on it. The
       router read the clock rules' double spacing against the pin-access
       vias that it draws at the default rule, and cleared 186 markers of
       its own by moving those nets.
     - Serious
     - The rules' spacing is lifted for the ECO's routing only, and the stage
       fails on any net outside the patch that is wired otherwise than in
       the release's DEF (``scripts/def_changes.py``, seen to fail on a
       rewired DEF, a changed rule and an added taper).
     - Both test patches on run 46 (0 other nets rewired). Probe 52 on probe
       51's database moved one neighbour net at the spare's pins, and the
       check failed on it, so a patch at a spare can still move a neighbour
       (``runs/49_release12_base.rst`` section 5)
   * - R7-2
     - ``[frozen]`` with ``logic`` kept accepts only sizes, buffers, inverter
       pairs, cloned gates and pin swaps, and the stage copies the release's
       synthesised netlist, so a fix that changes function fails ``frozen``,
       ``equiv`` and ``rtl``. No spare had been routed end to end.
     - Serious
     - For release 1.2 the stage is proved on a patch that keeps function
       (spare buffers on a net of the worst paths). A functional fix needs
       the patched RTL's netlist as ``files.synth``, the patched RTL in
       ``design.json`` and ``except`` entries for the spares it uses; this
       is listed as open in the README and the integration notes.
     - Probe 52, a spare buf_2 on a worst path's launch net: its sign-off
       with ``[frozen]`` passed every group but the record compare
       (``runs/49_release12_base.rst`` section 5); the functional case
       stays open
   * - R7-3
     - A metal-only stage cannot add diodes, and a spare input 150 um from
       its driver can break the antenna rule (about 109 um of Metal2 on a
       flop's D pin). The stage only checked and stopped.
     - Moderate
     - Up to three rounds of ``repair_antennas -jumper_only`` (metal only)
       before the stage stops on a violation.
     - Not exercised: no patch so far broke the rule
   * - R7-4
     - The ECO's hold repair ran without a setup margin and could spend the
       0.18 ns repair margin, and no check judged the +0.10 ns target.
     - Moderate
     - The hold repair keeps 0.10 ns of setup, and ``signoff/caorle_chip.toml``
       has goals of at least +0.10 ns setup at the slow corner in func and
       mbist.
     - ``slack`` on run 49 (+0.265 ns in func and mbist); the ``goals``
       group had not reported when run 49 was stopped, so the goals are
       judged on the next clean run
   * - R7-5
     - Specification 12.6 gave 143.2 um as the farthest reach from a coarse
       sample; sampled every 1 um it is 152.7 um in a straight line and
       215.5 um routed.
     - Minor
     - 12.6 gives both measures from ``scripts/spares_reach.py``. The plan is
       unchanged: fewer than one row point in 10,000 lies beyond 150 um in a
       straight line.
     - ``scripts/spares_reach.py`` on the floorplan
   * - R7-6
     - The stage's entry guard reads the release GDS, not the database it
       patches, and ``make base_digest`` overwrote a record silently.
     - Minor
     - ``make base_digest`` refuses an existing record. A database that
       differs from a stale GDS is caught at the final digest compare and by
       ``[frozen]``, not at entry.
     - Makefile diff
   * - R7-7
     - The ECO configuration took ``flow`` from the shared file, so without
       ``-D`` it read the release as the patched chip.
     - Minor
     - Each configuration names its own results; the ECO one the
       ``eco_metal`` variant. The command also refuses a ``[frozen]`` start
       equal to the final layout.
     - ``signoff validate`` on each configuration
   * - R7-8
     - The spare check did not read dont_touch on the tie nets, and three of
       its conditions (dont_touch cleared, a spare not fixed, a tie cell
       driving nine pins) had never been seen to fail.
     - Minor
     - Both added to ``scripts/check_spares.tcl`` and
       ``tests/spares/make_bad.tcl``.
     - ``make spare_check_bad`` in CI (ten damaged copies, each fails)
   * - R8-1
     - A start accepted while the sample side is in its crossing reset, still
       arming or without adc_clk (after a core soft reset or BIST run with
       adc_clk stopped, or a release of ``sample_reset`` followed at once by
       a start) sent slot 0's configuration into the reset. The sample side
       then took it as already acknowledged, no slot started, and
       ``seq_running`` stayed 1 with no error.
     - Serious
     - The sample side gives a registered armed level, synchronised on
       clk_core by a synchroniser that the core side of the crossing reset
       clears, and the sequencer sends only while it is 1 and ``seq_run``
       is 1 (specification 4.3, 8.1).
     - test=resets (starts after a core soft reset and a BIST run with
       adc_clk stopped) and test=release_start (16 rounds); both failed on
       the RTL before 8e8c1cc
   * - R8-2
     - A sample soft reset inside a context swap emptied the FIFO with the
       boundary sample in it, so the stream hold never ended,
       ``seq_running`` stayed 1, S writes were refused, a configuration was
       still sent after the stop, and the next start waited for that slot.
     - Serious
     - The hold also ends when the synchronised armed level is 0, and no
       configuration is sent while ``seq_run`` is 0 (specification 8.1,
       8.2).
     - test=resets, five rounds a seed with the reset 0 to 36 core cycles
       into the swap; failed on the RTL before 8e8c1cc
   * - R8-3
     - Every corner was timed with the flow platform's cell Liberty,
       revision 0.1.3, while the kit's own is revision 0.1.4, which gives
       the slow corner about 0.125 ns less setup slack.
     - Serious
     - The kit's cell Liberty is used by synthesis, every repair, the ECO
       stages, sign-off's three corners, the project's timing scripts and
       the hand-off views.
     - Run 53's sign-off (``runs/53_handshake_liberty.rst``)
   * - R8-4
     - After a sample soft reset inside a swap, a start and a stop that
       comes before slot 0's first sample is popped, the latency count of
       the lost boundary is still running. It saturates at 255, and the
       8-bit total wraps to 0, so ``SEQ_SWAP.last`` reads 0.
     - Minor
     - The measurement ends without a result in the cycles where the
       crossing reset ends the hold with the boundary sample not popped, so
       ``SEQ_SWAP`` keeps the last measured latency. The boundary sample can
       be lost only in the FIFO, so no other path leaves the count running.
       The 8-bit total still wraps a count saturated at 255 to 0, which the
       RTL assertion on the total cannot see.
     - test=swap ends with a reset in the swap into slot 4, a start and a
       stop held until slot 0's ``time_mark``, and reads ``SEQ_SWAP`` after
       slot 0; it failed on the RTL before fad0f34 (0x0 against 0x11)
   * - R8-5
     - Interface 4.3 said that slot 0 starts within a few samples of a write
       that releases ``core_reset`` and sets ``seq_run``. The core soft
       reset and the BIST hold leave the slot timer running, so slot 0
       waits for the slot that it holds (3,883 samples in a 4,000-sample
       slot).
     - Minor
     - Interface 4.3 corrected, in line with specification 8.1.
     - Document
   * - R8-6
     - The crossing reset clears the sample side's pending slot, gain and
       length asynchronously to adc_clk, while the slot timer, which a core
       soft reset or BIST hold does not reset, can load them on the same
       edge. A clear inside that edge's setup window can start a slot with
       a wrong length or gain.
     - Minor
     - Open, and older than R8-1: clear the pending slot from a request
       synchronised to adc_clk, or reset the slot timer with the crossing
       reset. It needs a new layout.
     - None
   * - R8-7
     - Under a sample soft reset, ``crossing_hold_n`` clears the armed
       level's synchroniser, which ends the stream hold in the same core
       cycle. OpenSTA does not time that clear-to-output path.
     - Note
     - None needed: ``seq_run`` is already 0 one edge earlier, so no
       configuration is sent, and the other readers of the hold are masked
       by the prefetch state, the pending swap and the FIFO valid flag that
       the same reset clears.
     - Reasoning


The review of the register gates (R4) found no functional fault. It compared
each gate's enable with the former load condition, including conditions met
in the same cycle (a command with a frame, a boundary with a shift), reset and
the first cycle after it, and checked that every new gate takes its test
enable from ``scan_en``. The changed ``reg_file``, ``slot_sequencer``,
``meas_fifo`` and 256-word wrappers were also run in lock step with their
former versions on random inputs (Verilator, seeds 1 to 3, 300,000 to 400,000
cycles each) with no mismatch, and the comparison failed on a deliberately
wrong enable. That comparison is not part of the repository. A boundary
together with the end of a swap latency count was never hit, and
``sample_fifo`` and the acquisition command registers were read, not
simulated. The stimulus was random, not legal SPI or sample traffic, and
two-state only.

The review of the clock trunk (R5) read the requirements, the specification's
clock, idle and memory sections and the change. It found the merged twiddle
read gate equal to the nested pair and no other gate behind a gate. Its
figures came from tree-step databases of runs 26 and 25 with a global route,
not from sign-off. The top-level bench, routed stages, IR and idle power were
not run by the review.

The review of the partner padding (R6) read the requirements, the
specification's clock, idle and memory sections and the change. Its figures
came from a rerun of the pair query on run 31's final database and from the
padding targets recomputed on run 31's sign-off arrivals, not from a flow
run. It found the pairs equal to those that ``make skew`` reads, scan and
reset pairs included, the gates' clock pins unmoved by the new padding, and
shift-mode hold skew into the sample and SPI registers at 1.09 ns against
1.03 ns in release 1.0.

The review of release 1.2's base (R7) read the requirements, the
specification's sections 3.4, 8.2 and 12, the spare insertion, plan and
check, the shift copies with their proof and bench, the ECO stage with its
digest and DEF compare, and the four sign-off configurations. Its figures
came from queries on the databases of runs 46 and 47 and on the ECO stage's
first runs on run 46. It ran no flow, sign-off, proof or DRC. It found the
shift copies' next-state terms equal to the sequencer's registers.

The review of the slot configuration handshake (R8) read the requirements,
specification sections 3.2, 4, 8.1 and 8.2, interface sections 4.3 and 6, and
the change at 8e8c1cc. It ran a model of its own in Verilator, not part of the
repository, with the RTL of the reset structure, ``sample_if``,
``sample_fifo``, the synchronisers and ``slot_sequencer`` at N = 6, the
register file's refusal rules, and the acknowledge and armed synchronisers
resolving one core cycle late at random: 60 seeds of 400 rounds, 190,064
configurations sent, each taken once with the data sent, and slot 0 started
after every start once adc_clk ran. The same model failed at once on the RTL
before the change. Channels were disabled, and the loop processor and
schedule memory were stubs. It ran neither the chip bench, nor sign-off,
nor netlists, nor static timing.
