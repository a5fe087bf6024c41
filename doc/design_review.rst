Design review
=============

Before any design work the plan was reviewed against the requirements alone.
The review worked concrete cases through the plan step by step (ordinary
traffic, limits, errors and mode changes, and the area, pin, timing, clock
and power budgets) and kept only faults it could show with a failing case.
The plan was fixed for each of them, and no requirement was eased. Rows R1
to R10 are that review. Rows S1 to S3 come from a second review of the same
kind, made of the flow control and the reset rules once the unit boundaries
were fixed. Rows C1 to C6 come from a review of the signed-off block's
constraints, floorplan, clock tree, flow scripts and records before
hand-off, with the RTL frozen. Rows E1 to E9 come from a review of the
release 1.1 change (``doc/eco1.rst``), made from the requirements, the
changed interface specification and the ECO plan alone, before the change
was applied to the layout. Rows V1 to V5 come from a review of the release
2.0 plan (the spare modules, the revision field and 1.1's rule in the RTL),
made from the requirements, the interface specification and the design
note alone, after the first 2.0 placement and before sign-off. Rows M1 to
M5 come from a review of the release 2.1 plan (``COLOR_LATE`` and metal
revision 1 on 2.0's spares), made from the requirements, the
specification and the interface specification alone, before the change
was made on the layout. Rows G1 to G5 come from a review of the 90 MHz
grade's plan, made from the requirements, the specification with the
grade's section, the grade's limits, its constraints and the timing of
2.0's layout at 11.111 ns. That review came after the grade's first two
layouts, not before them, and it stopped at five faults. Rows P1 to P5 come
from a review of the power recovery plan (2.1-90LP), made from the
requirements, the specification with its section on power recovery, the
new RTL, the SRAM clock scripts and 2.1-90's sign-off power data, before
the first layout. It found no fault of high severity. Rows B1 and B2 come
from a review of the mends of 2.1-90LP-B (the commit handshake after
``hresetn`` and the occlusion table at a start of frame), made from the
requirements, the specification, the interface specification and the
changed RTL, after the first layout and before the release. It found no
fault in the mends. It worked the handshake through resets of one to four
edges at every phase, loads in every state of the core, both outcomes of
each synchronizer and ``clk`` at 75 and 90 MHz, and found the new register
file equal to the old one cycle for cycle once four quiet edges have passed.

The last column names the testbench run, or the layout run, that covers the
row. ``doc/spec.rst`` carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pixel passes the residency check and is then held before or in the
       SRAM read by a stall further down (output back-pressure, or a later
       pixel waiting for its row). The color stream is never held back, so
       the row's replacement overwrites the slot, the read is repeated and
       returns a row 12 rows away with no_color clear.
     - high
     - The pipeline is split at the issue point and nothing from the issue
       to the output queue ever stalls. A pixel issues only with a queue
       entry reserved for it, and the issue counts a row as evicted if its
       slot can be written within the issue-to-read distance.
     - ``backpressure`` (``out_ready`` low for several hundred cycles while
       color crosses a row boundary), ``lead_limit`` (color leading by
       exactly 12 rows)
   * - R2
     - Frames paired by a count per stream. A core reset between the color
       and the depth start of frame pairs depth frame m with color frame
       m+1 for good. Without a reset, a color frame starting while depth is
       on its last six rows flags every remaining pixel no_color although
       its rows are resident, 3,840 pixels a frame.
     - high
     - One absolute color row count across frames. A depth frame pairs at
       its start of frame with the color frame that started fewer than
       ``PAIR_ROWS`` rows earlier, or else with the next one. Beats before
       the first start of frame after a reset are dropped.
     - ``frames`` (frame boundary with short color blanking),
       ``core_reset`` (reset between the two starts of frame)
   * - R3
     - The macros at the row ends sat flush with the core edge, but every
       face of the 512x32 macro carries met3 or met4 pins, which could then
       not be reached. The channel arithmetic was wrong as well, giving
       about 95 um where flush ends give 162.5 um.
     - high
     - Five equal channels per row (78.2 um at the built outline), the end ones included,
       an edge channel on the port-0 face, and the same clearance around
       the occlusion macros.
     - floorplan check in CI (keep-outs and edge clearances), global route
       with no overflow at the macro faces
   * - R4
     - A core reset alone clears the shadow set while no commit is pending,
       so every later frame runs on reset values and nothing is flagged.
     - medium
     - The set is marked invalid at a core reset, and every pixel carries
       no_color while it is invalid. STATUS shows it. The automatic reload
       first chosen here was dropped (S3).
     - ``core_reset`` (reset alone in mid-traffic, outputs checked against
       the programmed set after a new commit)
   * - R5
     - A synchronizer on the fabric reset keeps the register file in reset
       one ``hclk`` edge after ``hresetn`` rises while ``ahb_hreadyout`` is
       high, so the first transfer completes OKAY and is lost.
     - medium
     - ``hresetn`` is used directly, deasserted in step with ``hclk`` as
       AHB-Lite defines it.
     - ``ahb`` and ``fabric_reset`` (write and read-back in the first cycle
       after ``hresetn`` rises)
   * - R6
     - The shadow set loads when the start-of-frame beat is accepted, while
       up to 22 pixels of the old frame are still inside, so the end of a
       frame mixes two configurations.
     - medium
     - With a commit pending, the start-of-frame beat waits at the entry
       until the pipeline is empty. The single shadow set is then loaded
       and confirmed.
     - ``commit`` (commits in mid-stream with frames back to back, each
       frame checked against one set)
   * - R7
     - ``depth_in_ready`` is registered, so on the cycle a stall rises it is
       still high and one beat is accepted with no register to take it. A
       row loses a pixel.
     - medium
     - A one-entry skid buffer in front of the ray generator, bypassed when
       empty.
     - ``random`` (random valid gaps and stalls, pixel count and order
       checked)
   * - R8
     - The clear of the idle occlusion table gets 639 free port-0 cycles
       between back-to-back rows, one short of 640 columns, so a stale
       disparity can flag a false occlusion.
     - medium
     - The last pixel of a row writes nothing back and the clear starts on
       that cycle, counted from the occlusion stage's own row.
     - ``occlusion`` (back-to-back rows with a near object in the last
       column, and rows cut short by a start of frame)
   * - R9
     - The address ``slot x 160 + word / 2`` overflows nine bits for slots
       3 to 5 (slot 4, word 300 gives 790, read as 278). At x = 638.5 the
       chroma needs word 320, which is the next slot's first word or an
       unwritten address.
     - medium
     - Address ``(slot mod 3) x 160 + word / 2``. At the last word of a row
       the chroma is repeated and that bank's read is skipped.
     - ``edges`` (every slot, and the right image edge)
   * - R10
     - The register file estimate assumed about 1,500 ``hclk`` flops and a
       capture copy plus a shadow copy on ``clk``, more than its cell
       budget, where the register map needs about 700 bits.
     - low
     - One shadow copy. The register file came out at 520 ``hclk`` flops,
       so the seven ``clk`` chains hold 590 flops each and the ``hclk``
       chain 520.
     - cell and flop count per unit in the first synthesis record in
       ``runs/``
   * - S1
     - With ``out_ready`` registered, the queue pops one cycle after the
       sink's handshake. A head that the sink has taken is shown again and
       taken twice, and when ``out_ready`` falls the late pop drops a pixel
       that was never taken.
     - high
     - The queue is popped with ``out_ready`` itself. Only the free-entry
       count that feeds the issue is registered.
     - ``backpressure``, ``random`` (``out_ready`` toggling, every pixel
       seen exactly once and in order)
   * - S2
     - A configuration load stalled the common advance of the pipeline,
       which it then waited to see empty. The pipeline never drained and
       the load never happened.
     - high
     - A pending load blocks only the entry into the ray generator. The
       later stages keep advancing and drain.
     - ``commit`` (a commit pending while frames run back to back, each
       frame checked against one set, and the exact six-cycle cost of a
       load on an empty pipeline)
   * - S3
     - The automatic reload after a core reset kept a commit pending, so
       software writes got ERROR, and it could load a set that software had
       only half written.
     - medium
     - No automatic reload. The set stays invalid, STATUS shows it, and
       only a software commit loads it.
     - ``core_reset`` (STATUS after the reset, then a commit),
       ``fabric_reset``
   * - C1
     - The flow sized the core from a utilization setting, so any later
       netlist change would have moved the outline, the macros and the
       pins after they were frozen with the RTL.
     - medium
     - The die and core areas are given to the flow explicitly, derived
       once in the specification. The floorplan check holds the flow to
       them and still judges 45% starting utilization within one point.
     - ``make check-floorplan`` in CI; the rebuilt placement was identical
       to the one before
   * - C2
     - The clock tree was the builder's own over every sink, 3.08 ns at ss
       against 3.5 ns, and builds of one setting had spread by 0.48 ns. The
       SRAM pins at the die edges set its depth and padded every register.
     - medium
     - The SRAM pins get scripted runs from the port through the channels,
       padded to the registers, and the builder makes the register tree
       alone with leaves aimed at 0.22 ns at ss: 2.60 ns and 0.31 ns.
     - ``runs/clock-designed.rst`` (two placements), ``make check-clock``,
       sign-off ``clocks``
   * - C3
     - The flow had no ECO stage, so a violation left after routing could
       only be mended by rerunning the flow.
     - medium
     - The stage after routing extracts each corner, times every mode,
       repairs on the flow's constraints and routes the changes
       incrementally. It logs when it finds nothing to repair.
     - ``runs/eco-stage.rst`` (a scratch block with 389 violations),
       ``make gds``
   * - C4
     - In shift and capture ``rst_n`` reaches every core flop's reset pin
       through the synchronizer's bypass, but it had only a maximum delay
       and no hold check, so recovery and removal went unchecked there.
     - medium
     - ``rst_n`` is held high by case analysis in shift, and in capture it
       is timed against ``clk`` with the tester's 5 ns, as ``scan_en`` is.
     - sign-off ``slack`` (recovery and removal in capture)
   * - C5
     - Two behaviours were reached by no run: a commit that stops being
       pending between the two cycles of an ERROR response, and a depth
       start of frame paired on the edge where a color row completes.
     - low
     - A new run places the write and the start of frame on each edge
       around those events, with the outcomes of the interface
       specification. No fault was found in the design.
     - ``same_edge``, sign-off ``mutants`` (20 of 20 control mutants)
   * - C6
     - The routed run records quoted no timing path, so what limits the
       period could not be read from them.
     - low
     - The sign-off record quotes the worst setup and hold path of each
       mode at ss and ff, the worst path through an SRAM pin and the worst
       path of each port budget.
     - ``runs/signoff-third.rst``
   * - E1
     - The ECO routes in a new session on the 1.0 database. The routing
       layer range is a session setting, so without it the new net could be
       routed on met5 or on a reserved met4 track, and neither the frozen
       check nor DRC would show it.
     - high
     - The ECO script reads the flow's global routing layers and holds the
       detailed router to met1 to met4. The reserved tracks are blockages
       stored in the database. The project's rule checks and the hand-off
       abstract's track check run on the ECO layout as on 1.0's.
     - ``make eco1-checks`` (``check-rules``), sign-off ``routing``, the
       abstract check of ``make handoff``
   * - E2
     - A weak gate on 25 loads could fail slew at ss, and the ECO stage
       would then resize it or add buffers, which the plan's frozen
       exceptions did not allow for.
     - medium
     - The gate is an ``or2_4``, the drive of the ``sdfxtp_4`` that drove
       these loads in 1.0. The configuration bounds cells added (1), nets
       rerouted (3), cells moved and resized (0) as goals. The ECO stage
       found nothing to repair.
     - sign-off ``frozen`` and ``goals`` of ``c2d-eco1``
   * - E3
     - With its functional loads moved to the gate, ``horizontal_no_color``
       drives only the gate and the next scan input, so the shift path to
       that input gets faster and its hold margin at ff shrinks.
     - medium
     - Measured on both layouts in shift at ff: 0.362 ns in 1.0, 0.230 ns
       in 1.1. The other changed net, ``horizontal_occluded`` to the scan
       input of ``out_data[32]``, went from 0.172 to 0.286 ns. No hold
       buffer is needed.
     - ``runs/eco1.rst``, sign-off ``slack`` (shift, ff)
   * - E4
     - The equivalence proof holds ``scan_en`` low, so a scan input moved to
       the new net by mistake would not be seen.
     - medium
     - The scan shift simulation through all eight chains and the
       four-state run are made on the ECO's routed layout and patched RTL.
       The integration notes state that capture responses of ``out_data``
       change, so test patterns made for 1.0 must be made again.
     - ``make eco1-checks`` (``check-scan``, ``check-xprop``)
   * - E5
     - The residency paragraph said that a pixel with both rows resident
       far from eviction always has a color, which an occluded pixel no
       longer has.
     - medium
     - The sentence now excludes occluded pixels.
     - ``occlusion`` run of the patched testbench
   * - E6
     - "Two pixels on one column, back to back" could be read as one depth
       column, 640 pixels apart, which never uses the forwarding path. The
       first pixel of a row was not tied to the last pixel of the row
       before on the same color column.
     - low
     - The table names two pixels of one depth row landing on one color
       column on consecutive cycles, and says that the first pixel of a row
       is not occluded by the last one of the row before.
     - ``occlusion`` run of the patched testbench
   * - E7
     - "The column then keeps the larger of the two" could be read as
       applying only to an occluded pixel, or as writing an occluded
       pixel's own disparity.
     - low
     - The occlusion rule now says that after the check the column holds
       the larger of the stored value and ``disp``, whether the pixel was
       occluded or not.
     - ``occlusion`` run of the patched testbench
   * - E8
     - The ``ID`` register reads the same in 1.0 and 1.1, so software
       cannot tell which rule for occluded pixels applies.
     - low
     - None in 1.1, since the release keeps every register. The
       integration notes say so, and the release is known from the
       hand-off. Release 2.0 gives ``ID`` a base-release field and a metal
       revision from tie cells, so every release from 2.0 on reads a value
       of its own.
     - ``doc/integration.rst``; for 2.0 the ``ahb``, ``core_reset`` and
       ``fabric_reset`` runs (ID field by field)
   * - E9
     - The plan listed the D pin of ``out_data[0]`` among the loads without
       saying that this is the bilinear unit's output register ahead of
       the output queue, not the port register.
     - low
     - The ECO script names the register and stops unless it finds exactly
       25 functional loads, one of them that D pin, and one scan input.
     - ``eco/functional.tcl`` (seen to stop when run a second time on its
       own result)

   * - V1
     - The spare flop was an ``sdfxtp_1`` with no reset. A later change
       that needs a resettable bit (a flag set by a start of frame and
       cleared at the end of the table clear, or a new control bit with a
       reset value of 0) would come out of reset unknown, and the RTL's
       reset could not be proved on it.
     - high
     - Each module has two ``sdfrtp_1`` flops, their reset pins on the
       reset of their domain (the synchronized core reset, or
       ``hresetn``), with the flow's padding beside them.
     - floorplan check (each spare flop's reset reaches the logic's flops
       through buffers), ``make check-spares`` on the routed layout,
       ``runs/spares-first.rst``
   * - V2
     - The spare flops are in no chain. A later change that uses one as
       state leaves a register that ATPG can neither set nor observe, and
       the 1,566 spare cells of the reviewed placement (1,506 in the final
       layout) add faults that no pattern tests.
     - high
     - None in the layout. The release keeps spares out of every chain, so
       that 2.0's chains and patterns do not depend on them and a change
       that leaves a spare unused changes no pattern. The plan now says
       how a change that uses a spare flop links it into the nearest chain
       on metal (SCE, SCD and Q) and that patterns are then made again, and
       that the spares' own faults are tied and counted as untestable.
     - floorplan check (146 spare flops in no chain on the final
       layout), ``make check-scan`` (eight chains flush)
   * - V3
     - Spare flops followed the majority clock of each module, so only 2
       of 83 ran on ``hclk``. A status bit with a synchronizer into the
       register file needs three hclk flops, two of them side by side.
     - medium
     - Two flops per module, and the three modules with the largest share
       of hclk flops run on ``hclk`` whatever the majority: 6 hclk spare
       flops in three pairs by the register file.
     - floorplan check (``spare flops on clk 140, hclk 6`` on the final
       layout)
   * - V4
     - A metal-only change has no way to add hold delay. A spare gate
       between two flops on different leaves at ff gives about 0.21 ns of
       data path where about 0.30 ns is needed, and the module's inverter
       pair adds only about 0.03 ns.
     - medium
     - Each module has a ``dlygate4sd3_1``, about 0.35 ns at ff. The plan
       gives the setup and hold budget of a new net from a spare. Timing
       each spare against its nearby leaves is left to the change's own
       sign-off, because in 2.0 a spare drives nothing.
     - floorplan check (module contents), the plan's spare modules section
   * - V5
     - Nothing kept the next change metal-only. A rerouted net that breaks
       the antenna rule would get a diode from the flow's repair, a new
       cell in the base layers, and no step compared the base layers.
     - medium
     - Each module has a ``diode_2`` with its pin open. The plan says that
       a change inserts no cell, repairs antennas with the module's diode,
       and compares every layer below mcon with 2.0's GDS in its own
       sign-off.
     - floorplan check (diode present and open); the layer comparison
       belongs to the change's sign-off and has not been run

   * - M1
     - An occluded pixel waits at the issue point while the output queue is
       full, and the first word of the row that evicts its upper row is
       accepted meanwhile. Its output is the same either way, and the plan
       stated the set against the issue edge alone, which the ports do not
       show, so a testbench could not tell a right bit from a wrong one.
     - medium
     - The interface specification now states the bit in port terms: it
       must be set once a pixel is output whose row was evicted when its
       beat was accepted, must stay clear while every pixel had its rows
       resident with more than three words to spare when output, and may
       read either way otherwise.
     - the 2.1 testbench patch (``eco/tb.patch``)
   * - M2
     - A scan link that failed hold at ff would go through the module's
       delay cell, one more net than the 28 that the sign-off goal allows.
       The plan's reason for taking the set's gates from ``spare_044``
       read as if ``spare_046`` were as near the issue logic.
     - medium
     - The goal is the count of the nets that the change touches, 28,
       and the two neighbours that the first route moved, 30 in all. A
       hold fix would be a change of the plan with its own count, and the
       route needed none. The reason is corrected: the issue logic is
       about 315 um from ``spare_046`` and 165 um to 185 um from
       ``spare_044``.
     - ``make rev1-timing`` (hold of each new scan path at ff), sign-off
       ``frozen``
   * - M3
     - The new crossing had no row in the crossing table, the bound that
       the plan relied on for it stood nowhere else in the plan, and in
       the routed netlist the synchronizer is two spare flops, which a
       check that looks for ``c2d_sync`` by name would not find.
     - medium
     - The crossing table has the row. The plan says that the constraints
       bound every ``clk`` to ``hclk`` path by one core period, and the
       ECO names the new registers' output nets as the RTL's registers.
       Sign-off's crossing check lists ``u_cfg_sync.color_late``.
     - sign-off ``crossings`` and ``equiv`` on ``c2d-rev1``
   * - M4
     - The resets table said that reads show ``COLOR_LATE`` again from the
       second transfer after a fabric reset, where the late color section
       counts ``hclk`` edges, and an idle bus makes the two differ. It also
       said that a set needs a new commit after a core reset, though a
       commit pending at the reset is loaded at the next start of frame.
     - low
     - Both now count from ``hclk`` edges and from a load.
     - ``fabric_reset`` and ``core_reset`` runs of the 2.1 testbench
   * - M5
     - The rule for linking spare flops into a chain could take an
       existing synchronizer's first stage, such as ``u_valid_sync``'s
       beside the STATUS read, as the flop that leads the link, which adds
       a scan fanout to that stage.
     - low
     - The ECO script never takes a synchronizer's flop as the one that
       leads a link.
     - ``eco/metal.tcl`` chain links in ``runs/eco-rev1.rst``

   * - G1
     - The clock plan read as if the cell list were the setting that had
       built the 3.90 ns tree with 0.69 ns of skew, and it named nothing
       that differed from that build. Applied to 2.0's latest sink of
       2.63 ns, the builder's reported 35% alone gives 3.55 ns.
     - high
     - The plan now says that the failing tree had no cell list, and gives
       the routed result with it: 2.49 ns to 2.94 ns at ss with 0.45 ns of
       skew. The skew stays over the 0.4 ns aim, as 2.0's 0.49 ns did, and
       is listed as open.
     - ``make check-clock`` (``runs/grade-layout-first.rst``), sign-off
       ``clocks``
   * - G2
     - The budget table counted 0.15 ns of setup, where the scan flops need
       up to about 0.7 ns at ss, so each register budget was about 0.5 ns
       too generous (9.8 ns against about 9.3 ns), and the port and SRAM
       lines 0.3 ns to 0.9 ns too generous. With every unit pair short by
       0.8 ns to 1.1 ns on 2.0's layout, moving logic between stages had
       no room either.
     - high
     - The table now gives each class's budget as the grade's routed
       layout leaves it, from 2.0 ns at the color inputs to 9.5 ns between
       registers, with setup, derate and arrival differences taken out.
       Every class meets it after mapping and repair at 11.111 ns, so no
       stage is moved.
     - sign-off ``slack`` on ``c2d-90``, ``make classes``
   * - G3
     - The SRAM reads have half a period and kept about 0.5 ns on 2.0's
       layout at 11.111 ns. A 45/55 duty cycle costs 0.56 ns, and an SRAM
       read arc slowed from tt to ss as the kit's flops are would cost
       0.29 ns to 0.41 ns more. Neither is constrained, and the known risks
       still gave about 5 ns to spare.
     - medium
     - On the grade's layout the worst read path keeps +1.00 ns and the
       occlusion read-modify-write +1.05 ns. The plan and the integration
       notes require a ``clk`` duty cycle within 45% to 55%, and the known
       risks give the 90 MHz margin. The SRAM figures stay estimates until
       the kit has a slow view.
     - sign-off ``slack`` (estimate on the typical SRAM view)
   * - G4
     - The plan did not say which RTL the grade is built from. 2.1's
       function stood only in 2.1's patch, so synthesizing ``rtl/`` as
       2.0 left it would give ``ID`` 0xC2D00203 and no STATUS bit 2, and
       its equivalence proof would still pass.
     - medium
     - The plan says that ``rtl/`` holds 2.1's function with its patch
       applied and that 2.0 and 2.1 are rebuilt from their own commits.
       The 2.1 testbench reads ``ID`` 0xC2D00213 and STATUS bit 2 on the
       RTL and on both netlists.
     - sign-off ``bench`` and ``gatesim`` on ``c2d-90``, ``make releases``
   * - G5
     - ``scan_en`` is held constant in every sign-off mode, so its switch
       before and after capture was never timed on the routed layout,
       though at 11.111 ns it has about 5 ns to reach every scan flop and
       clock gate, and the reset, with a like fanout, took about 6.5 ns on
       2.0's layout.
     - medium
     - ``checks/scan_enable.tcl`` times the switch on the routed layout
       with the flow's constraints, in which ``scan_en`` is free: +1.29 ns
       of setup to ``clk`` at ss and +0.31 ns of hold at ff. It fails on a
       copy with four delay cells behind the port. The plan gives the
       tester's rule.
     - ``make check-enable``, ``make checks-self-test``
   * - P1
     - The claim that every output stays 2.1-90's rested on the twelve
       functional bench runs, with ``scan_en`` and ``test_mode`` low. The
       wrappers' assertions test the clock enable inputs, not the clocks
       that reach the macros: with the cache read pin clocked from the
       write gate, a read in a cycle without a color write has ``csb1`` low
       and no edge on ``clk1``, and no assertion fires.
     - medium
     - The equivalence checker proves a copy of the new RTL with the 20
       port gates replaced by ``clk`` equal to 2.1-90's RTL, and a property
       proof shows that every port select implies its clock enable in
       every state. A checker bound into the wrappers requires a rising
       edge on the macro's own clock pin at every edge at which the port is
       selected, on every bench run. Each is seen to fail on a planted
       fault.
     - ``make equivalence-release``, ``make check-port-enables``, ``make
       check-lockstep``, ``make checks-self-test``
   * - P2
     - The grade's section said that the SRAM read paths lose 0.111 ns for
       every point by which the high phase of ``clk`` falls short of 50%.
       The paths run from the falling edge to the next rising edge, so they
       have the low phase: 5.000 ns at a 55% duty cycle and 6.111 ns at
       45%.
     - low
     - The text now says that the loss comes as the high phase exceeds
       50%, with 55% the worst case. The 45% to 55% rule and its 0.56 ns
       stand.
     - sign-off ``slack`` (estimate on the typical SRAM view)
   * - P3
     - The budget of about 9.9 ns at a gate's enable left out the late
       clocks of the issue stage's registers (3.09 ns to 3.18 ns on
       2.1-90's layout), the gate's early clock and the 5% derate, which
       the SRAM runs share with the register tree only at the port. The
       budget is about 9.5 ns. The exact read select would keep about
       +0.4 ns, not the loss the plan implied, so the superset enable is a
       choice for margin, and it costs about 9.9 mW in cycles in which the
       issue point stalls.
     - low
     - The section gives the budget with the arrivals and derates, and the
       slack of the 20 ``GATE`` endpoints is taken from the layout.
     - sign-off ``slack``, ``runs/power-layout.rst``
   * - P4
     - ``clk0`` of both macros and ``clk1`` of the 1024x8 macro sit on the
       west and east faces, not on the die-edge or north and south faces
       that the clock plan's table gave. The gate placement tested only the
       pin's height, so 12 of the 20 gates would have stood 49 um to 58 um
       from their pins, past the macro's corner.
     - low
     - Each gate goes outside the halo on the face nearest its pin, which
       puts the side-face gates in the channels beside their pins. The
       table of SRAM sinks names the faces.
     - flow log ``FLW-0937``, ``runs/power-layout.rst``
   * - P5
     - The column headed "Expected mW" gave the saving of each port group
       (18.6 mW for the cache writes), not the power that the ports will
       draw once gated (1.30 mW).
     - low
     - The column is headed as the saving.
     - ``doc/spec.rst``
   * - B1
     - The interface bounded the wait after a start of frame that cuts a row
       short by ``640 - n`` cycles. A clear request on the cycle of a
       table's last clear word wins over the end, so that clear runs 1,024
       more cycles. A one-pixel frame of depth 0 on table 0, a 100-pixel
       frame of depth 0 that opened table 1 during its clear, and a start of
       frame on the clear's 640th cycle made the next frame's first pixel
       wait 1,019 cycles, against a bound of 635. Only cycles are lost.
     - medium
     - The interface and the specification give the longer clear and when
       it happens. The RTL is left as it is, because the release mends only
       the two defects that it names. Ignoring a request on the last clear
       word would remove it, and that change passed a sweep of gaps and cut
       lengths in simulation.
     - none, listed as open in the README
   * - B2
     - The interface said that only a COMMIT taken before the fifth
       ``hclk`` edge after ``hresetn`` is held. While the register file
       still reads the acknowledge of a cancelled load, a COMMIT taken on
       the fifth to eighth edge is held too, to the eighth edge at 75 MHz.
     - low
     - The interface says that every COMMIT taken before the acknowledge has
       read low on four edges in a row is held, with its request on the
       ninth edge at the latest.
     - ``test=fabric_reset``

The review also recomputed figures and found them sound: the ray and
projection algebra with the focal lengths folded in, the bilinear neighbours
for interior even and odd x, the latency of 24, 26 and 28 cycles for one,
two and three radial terms (no margin at three), the half-cycle SRAM read
paths with about 5 ns to spare at the slow corner (on the typical-only SRAM
model, so an estimate), the core of about 6.9 mm2 at 45%, a clock insertion
of about 3 ns over the longest 3.6 mm run, a static drop under 10 mV with
met5 supply pins, and a 1.6 um met4 strap between reserved tracks 3.68 um
apart. The release 2.0 review recomputed the module's width and area, the
spares' share of cells, area and registers, the reach against the
placement log and the revision field's sixteen values, and found them
sound. It also found two figures that did not reconcile: 2.0's smaller
cell count (synthesis is not incremental, so the plan now says so), and
the clock table's register count, which is the first plan's estimate.
The grade's review found the crossings, hold at ff, the latency of 28
cycles (311 ns at 90 MHz) and the power and IR drop estimate sound.
