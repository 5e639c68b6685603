.. ============================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ============================================================================

=============
Design Review
=============

1. Scope
========

The architecture plan was reviewed before design work, from the requirements
and the plan alone. Each finding below was shown with a concrete failing case,
and the plan was corrected before the RTL was written. A later change of the
architecture gets a row of its own.

2. Findings
===========

The findings, their fixes and the test or run that covers each are listed in
the following table.

====  ========  ==========================================  ====================================  ===========================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ===========================================
R1    high      A uniform dihedral window (k1 = 900,        The transport rounds the window sums  Model test of the window; bench run
                k2 = 1500, k3 = 0) divided with 21-bit      to 16 bits (shift of 5) before the    ``bright``; model sweep of the largest
                window sums gives a quotient of 79,089,     deorientation unit (specification     unsaturated quotient over bright windows
                which saturates, so ps reads 13,565         section 6.2).
                instead of about 11.
R2    high      Sixteen credits sustain one result per 4    FIFO depth and credits are 20, with   Bench run ``workload`` (figure
                cycles only while the credit loop stays     an even-length Gray sequence; the     cycles_per_kpixel at most 4,000); the
                within 64 cycles. At the allowed latency    credit loop is derived in             latency script
                of 56 the loop is about 67 cycles and the   specification section 8.5.
                rate falls to about 4,170 cycles per
                1,000 pixels.
R3    medium    Degree-6 polynomials at one Horner step     Piecewise degree-2 polynomials with   Gappa proof of every polynomial; model
                per cycle need about 23 cycles against 18   coefficient tables; the unit's        against a double-precision decomposition
                budgeted, and degrees that fit give sine    budget is 22 cycles (24 since L4);    over random windows; deorientation unit
                and cosine errors near 2^-12 (about 5 LSB   error targets in specification        bench
                at the output).                             section 7.
R4    high      The per-cycle budget is 5.8 ns, not         Budget restated; the second radix-4   Placed timing at the slow corner with the
                6.3 ns. Two radix-4 steps at 2.9 ns leave   digit is selected speculatively in    divider loop reported on its own (no
                no margin, and the fanout limit of 8 adds   parallel with the first carry-save    negative slack)
                a buffer level on every digit line.         addition; Horner multiply-adds are
                                                            pipelined over two cycles.
R5    high      Eight radix-4 digits with digits -2 to 2    The top quotient bit is resolved in   Divider unit bench (quotients 32,767,
                reach only 43,690. A divisor of 1,000 and   the registered pre-stage by a         32,768, 43,690, 43,691, 65,535, a dividend
                a dividend of 50,000,000 give a first       compare with the divisor shifted up   of 65,536 times the divisor, divisors 1, 0
                residual of 0.763 d, above the 2/3 d        15 bits; four iterations are kept.    and negative); solver unit bench; bench
                bound, and a wrong quotient.                                                      run ``bright`` for the cases that pixel
                                                                                                  inputs can reach
R6    high      A formatter reset alone with the FIFO full  The core-side copy of the formatter   Bench runs ``reset_fmt``, ``reset_both``
                and out_ready low empties the FIFO, but     reset flushes the result path:        and ``reset_sweep``
                the 16 spent credits never return, so       in_ready low, in-flight valid bits
                in_ready stays low for good. Reloading      cleared, credits reloaded on
                credits instead lets 12 results in flight   release; the minimum reset length
                overflow the FIFO. in_ready also stayed     covers synchronizers and the front
                high while the FIFO's write side was in     end (specification section 10).
                reset.
R7    medium    The late change's three flops on a gated    Every configuration write drains; a   Bench run ``config`` (reserved field
                solver leaf never load, because every       free-running leaf beside the solver   written mid-traffic); the floorplan check
                stage enable is low while the pipeline      keeps three spare sinks; the new      of spare sinks on that leaf; the late
                drains for the write. A write to the        flops load through a hold             change's own sign-off run
                reserved field did not drain at all, so     multiplexer; c0 and total power are
                12 results in flight would take the new     registered together and the branch
                shift. The new comparator on the branch     is decided alone in the next stage.
                path had no slack.
====  ========  ==========================================  ====================================  ===========================================

3. Later changes
================

Changes to the plan made during implementation are listed in the following
table, each with the case that forced it and the check that covers it.

====  ========  ==========================================  ====================================  ===========================================
No.   Severity  Case                                        Change                                Covered by
====  ========  ==========================================  ====================================  ===========================================
L1    low       The nine elements share three multiplier    The former takes 5 cycles instead of  Latency bench; bench run
                units, which need three cycles, with an     4, and the FIFO write takes place at  ``workload``
                operand register ahead of them and the      the edge that ends the solver's last
                scaling after them, so 4 cycles are not     stage, so the total is unchanged.
                enough.
L2    medium    Output scaling, the volume-model select     The solver takes 11 cycles instead    Solver unit bench; latency bench; placed
                ahead of the correlation multiply-add and   of 10, and the engine's latency       timing at the slow corner
                the division's clamp missed 7.04 ns by up   rises from 53 to 54 cycles.
                to 2.2 ns before placement.
L3    medium    The first synthesis counts 56,931 logic     Throughput stays at one pixel every   ``signoff --only size`` (ceiling 64,000);
                cells against the plan's 32,500. The        4 cycles, since the goal of at most   runs/ records the count per unit
                deorientation unit alone is 21,836 and      4,000 cycles per 1,000 pixels
                the result FIFO 7,191.                      excludes 5 or 6. The FIFO's rows are
                                                            clock-gated; the core is sized
                                                            from the measured area.
L4    high      A 23x23 multiply with its carry-propagate   Multipliers are carry-save trees      Deorientation unit bench (bit-exact);
                adder in one cycle missed 7.04 ns by up to  with registered sum and carry words,  latency bench (56 cycles); placed timing
                3.4 ns after placement, and the quotient    adders are Kogge-Stone trees, and     at the slow corner
                saturation with the arctangent table by     the quotient chain gets an 11x11
                4.7 ns.                                     multiplier. The deorientation unit
                                                            takes 24 cycles, and the engine's
                                                            latency is 56, the limit.
L5    high      Pointers of 20 states make a full FIFO      None in the RTL, whose pointers       FIFO unit bench (a full FIFO from each of
                look empty. With out_ready low the output   already count 40 states (two laps of  the 40 pointer states, a long stall, then
                register takes one result and returns its   the rows) as Gray codes 12 to 51.     every word delivered); bench run
                credit, so 20 more are written and the      The plan's 20-state pointers are      ``backpressure`` (input blocked by credits
                write pointer comes round to the read       corrected, and specification section  with out_ready low, then released)
                pointer. When out_ready rises nothing is    8.2 states the 21 results held.
                read and no credit returns, so 20 results
                are lost and the engine stops.
L6    high      A core reset alone cleared the write        A core reset reaches the formatter    Bench checks that in_ready and out_valid
                pointer at once. Sent to clk_fmt apart      side through a synchronizer on        change only on an edge of their own clock
                from its synchronized reset copy, the       clk_fmt, and the result path follows  or at their own reset pin, and follow
                pointer could arrive first, and the read    the formatter reset through one on    specification section 10.2, in runs
                side saw a stale entry. With the copy       clk_core, so the write pointer        ``reset_core``, ``reset_both``,
                asserted asynchronously instead, as in the  clears only while the read side is    ``reset_fmt`` and ``reset_sweep``; FIFO
                RTL, out_valid changed at any point of the  held. in_ready and out_valid fall     unit bench check that the write side enters
                running clk_fmt cycle, and a formatter      within three edges of the other       reset only after the read side
                reset alone dropped in_ready in mid-cycle   domain's reset, and the 160 ns
                of clk_core.                                minimum length covers the longest
                                                            sequence of 88.6 ns (specification
                                                            section 10).
====  ========  ==========================================  ====================================  ===========================================

4. Clock gating for power
=========================

The power section and the clock gating plan (specification sections 12.5 and
13) were reviewed as a change of the architecture, from the requirements and
the changed plan alone, with the release 1.1 sign-off figures for power. The
findings, their fixes and the test or run that covers each are listed in the
following table.

====  ========  ==========================================  ====================================  ===========================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ===========================================
P1    high      Gating alone cannot reach 85 mW. At the     Leaves and branches of the tree are   Sign-off power of both revisions; clock
                measured 1.8 uW of leaf buffer and 4 uW of  sg13g2_buf_8 under sg13g2_buf_16      network power by level in the power
                clock pin per flop, the 1,738 flops that    roots (section 12.5). Shared          breakdown
                load one cycle in four save about 9.9 mW    multipliers' operand and product
                and the 1,279 flops loaded every cycle      words load only in the cycles whose
                about 2.4 mW, against 18.4 mW needed.       products are read. Section 13.4
                                                            gives the estimate by item.
P2    medium    The plan put the new gates both on the      A gate is placed by the placer next   Clock network power by level; enable paths
                gated taps and near their registers. The    to its registers and takes its clock  in the sign-off's setup check at the slow
                tree between tap and gate runs free, so     from its column's gated tap, whose    corner
                the choice decides whether branch buffers   tree is the only free-running part
                stop, and how much of the period the        above it (section 13.3).
                enable keeps.
P3    low       The break-even rule used 3 uW of leaf per   The rule takes the measured figures   Power of each gate's subtree in the power
                flop and 2 uW per delay buffer, where       and is applied to every group gated   breakdown
                release 1.1 measured 1.8 and 3.7 uW, and    by an OR of stage bits (section
                left out the tap tree. A group of 8 flops   13.2).
                loading in 73 % of the cycles then loses
                power.
P4    medium    A register that loads every cycle and       An enable covers every cycle in       Divider, solver and deorientation unit
                reads its own value (an iteration word or   which any register reads the value,   benches; the locked bench; mutants that
                an accumulator) would be gated only on the  the register itself included, and is  drop a term of an enable
                cycle whose result a later stage reads,     written in the RTL as the gate's
                and would lose its middle iterations.       enable. A register whose readers
                                                            cannot be tied to stages stays free-
                                                            running.
P5    medium    Gated subtrees tend to arrive late, and     Hold is repaired by the flow at both  Sign-off hold at the fast corner in both
                balancing only delays early ones at the     corners with a 0.05 ns margin, and    modes; run record of the first layout
                slow corner. A 0.24 ns skew between the     once more on the extracted final
                launch and capture gates of a pass-through  database (make hold-fix), added
                hop fails hold at the fast corner.          after run 23 missed one SRAM data
                                                            input by 0.038 ns.
P6    medium    Chains stitched by location run from free   None in the plan. The flow leaves     Sign-off hold in shift mode; scan shift
                flops to gated neighbours, whose clock      scan_en free, so shift paths get      simulation through every chain
                passes the gate's delay even with scan_en   hold repair, and the sign-off judges
                high, so a bare Q to SI hop can fail hold   the shift mode.
                in shift.
P7    medium    The late change's leaf is made after        None. The tree script holds every     Sign-off fanout and timing of both
                balancing from the parent of                clock net to the fanout limit after   revisions
                u_solver/surface_2, which could exceed the  the leaf is made, and surface_*
                fanout limit and arrive apart from the      stays free-running so that the leaf
                mean.                                       has a free parent.
P8    low       The plan said that a reset clears the       Section 13.2 states the argument for  Bench runs reset_core, reset_fmt,
                stage bits at once. A core reset alone      each reset.                           reset_both and reset_sweep; four-state
                reaches them only through the result                                              reset simulation
                path's synchronizer, up to 51.1 ns later.
P9    low       Section 12.5 still spoke of groups that     Section 12.5 is updated. The outline  Floorplan check; sign-off utilization and
                load once per pixel, and the unit sizes     is kept and the new utilization is    die area
                and utilization came from the frozen RTL.   stated from the first layout.
P10   low       scan_en is held constant in both signed-    Release 1.3: the specification,       make scan-enable and make eco-scan-enable
                off modes, so its path to the clock gates'  section 11, states the rule for the   in make signoff (Bedstraw-PDE Verification,
                test enables at the change from shift to    change, and an own script times it    section 3.3). Before release 1.3 only a
                capture is never timed.                     at the slow and fast corners in both  probe read it.
                                                            revisions.
====  ========  ==========================================  ====================================  ===========================================

5. Outline of release 1.3
=========================

The outline derived again for the clock-gated design (specification section
12.1) was reviewed as a change of the architecture, from the requirements and
the changed specification alone. The reviewer worked each case with numbers
from the specification and the kit's LEF and Liberty files, using estimated
cell areas, and did not read the flow scripts or layouts. The findings, their
fixes and the test or run that covers each are listed in the following table.

====  ========  ==========================================  ====================================  ===========================================
No.   Severity  Failing case                                Fix                                   Covered by
====  ========  ==========================================  ====================================  ===========================================
O1    low       Channel routing. Metal3 and Metal5 give     None. The demand follows the data     Global route overflow at placement;
                2.38 tracks/um each (0.42 um pitch, kit     flow, not the channel height, and     detailed route DRC count
                LEF), and Metal2 and Metal4 give 2.08       the mean cell density of the open
                tracks/um (0.48 um). The 631.84 um channel  core area rises only from 36.4 % to
                holds 3,009 horizontal tracks, 72 fewer     37.3 %.
                than the 646.96 um channel (3,081). Each
                slice reads its 64-bit word at its own pin
                edge, so the 576-bit word never crosses
                the channel. Along it run at most 144
                element bits, 189 window-sum bits and
                about 50 control and scan wires, 13 % of
                the tracks, and even all 576 bits at one
                cut would take 19 %. The 8,653 vertical
                tracks per layer and the 148 wires to and
                from the north slices are unchanged.
O2    low       Deorientation unit. At the design's mean    None. The regions are found from the  Floorplan check of regions against macros
                of 17.7 um2 per logic cell (1.033 mm2 over  placed macros and the band between    and rows; placement density map; global
                58,202 cells, an estimate) the unit takes   the slice strips (floorplan script),  route overflow at placement
                0.434 mm2 and a slice 0.018 mm2, a strip    so they follow the new rows. Run
                44.6 um high at 52 % along its 784.48 um    29's placement holds the units in
                macro. The band between the two strips      order (floorplan check) at 52.1 %.
                shrinks from 553.4 to 538.3 um. At 52 %
                the unit needs 1,551 um of channel length
                (1,509 um before). A region of unchanged
                length rises from 52.0 % to 53.5 %, and
                all logic outside the slices needs 75 % of
                the band's length (73 % before). Section
                12.2 gives neither the region's bounds nor
                its density.
O3    low       Pins. The west edge has 95 pins (clk_core,  Section 12.3 now gives the pitch      Floorplan check of pin sides and layers;
                two resets, in_valid, in_ready, 72          (4.20 um, alternate pins on Metal3    sign-off port budgets
                in_data, test_mode, scan_en, 8 scan_in, 8   and Metal5) and the centring on the
                scan_out) and the east edge 71 (clk_fmt,    channel's centre line.
                out_valid, out_ready, 68 out_data). On the
                horizontal layers (Metal3, Metal5, 0.42 um
                tracks) at two tracks per pin they need
                79.8 and 59.6 um, and at one pin per row
                (3.78 um) 359.1 and 268.4 um. The channel
                is 631.84 um, so any pitch up to 6.65 um
                (west) and 8.90 um (east) fits. Section
                12.3 states neither the pitch nor the
                layers.
O4    low       Power grid. The width is unchanged, so the  Section 12.4 now gives the strap      Sign-off IR drop and power grid check
                TopMetal1 straps (2.20 um at 75.60 um)      offset (13.60 um) and count. The
                stay 54 or 55 per net, depending on an      feed points of the sign-off's IR
                offset that section 12.4 does not give.     analysis were written again from run
                The straps shorten from 884.52 to 869.40    29's floorplan and did not change.
                um. With 58 mA (69.14 mW at 1.20 V) shared
                by 55 straps and 9.5 mohm/um (0.021 ohm/sq
                over 2.20 um), a strap fed at one end
                drops 4.35 mV (4.42 mV before), and one
                fed by TopMetal2 straps at 180 um pitch at
                most 0.19 mV, against 32.4 mV (3 % of 1.08
                V). The 869.40 um core still holds 4 or 5
                TopMetal2 straps at 180 um, as 884.52 um
                did, so the feed points still fall on the
                block.
O5    low       Clock trunks. Macro columns lie at core x   None for the outline. The 700 um      Sign-off clock skew, slew, and setup and
                = 467.76, 1,272.24, 2,076.72, 2,881.20 and  rule is the trunk's. Spine segments   hold in both modes
                3,685.68 um (south) and 1,347.76,           are held by the clock slew limit,
                2,152.24, 2,956.72 and 3,761.20 um          which the sign-off checks.
                (north). The clk_core trunk runs 2,087 to
                2,162 um from the west pin to the hub and
                needs three sg13g2_buf_16, and the spines
                run 1,609 and 1,684 um, all as before,
                because the width is unchanged. Only the
                drop from the centre line to the pin-edge
                rows shortens, from 323.48 to 315.92 um,
                which still takes three 100 um leaf
                stages. The clk_fmt trunk moves with the
                centre line to core y = 464.70 um and
                keeps its 30 um offset.
O6    medium    Capture flops. With 230 rows the pin-edge   None for the outline. The flow moves  Floorplan check of capture-flop rows; sign-
                rows are row 32 (y = 120.96 um, R0) and     each flop to the row beside its pin   off capacitance on the SRAM outputs
                row 197 (y = 744.66 um, MX), each 2.18 um   and legalization settles the rest in
                from its macro, so the parity rule holds    the next rows (576 flops, run 29).
                (229 rows would make row 196 the north      Section 12.2 now says so.
                pin-edge row, in R0). A slice's 64 capture
                flops are sg13g2_sdfrbpq_1, 16.80 um wide
                (kit LEF), and need 1,075.2 um, while the
                row beside a macro is 784.48 um long and
                holds 46. Then 18 per macro (162 in all)
                cannot sit in the row beside their pin,
                and the hold buffers on the SRAM inputs
                compete for the same row.
O7    medium    Hold buffers. The last layout's 1,241 hold  None. Section 12.2 judges 52 % at     Sign-off utilization on the routed
                buffers take 9,010 um2 as sg13g2_buf_1 or   placement, with scan flops and        database; floorplan check utilization at
                20,270 um2 as sg13g2_dlygate4sd3_1, 0.25    repair buffers in. Clock, hold and    placement; sign-off hold in both modes
                to 0.56 % of the 3.611 mm2 core, against    route repair cells are reported per
                1.739 mm2 free at 51.8 %, so there is       run in the run records.
                room. The utilization then passes 52 %,
                though. The leaves of the 3,125 gated
                flops of section 13.2 alone add at least
                391 sg13g2_buf_8 (9,220 um2), so the
                routed design reaches at least 52.3 %,
                where the old outline gave 51.4 %.
O8    low       Late change. About 310 cells at 17.7 um2    None. The outline and the leaf leave  ECO sign-off of the changed revision
                take 5,500 um2. In the solver's band at     room for the change.                  (timing, hold, fanout); ECO instance count
                53.5 % a circle of 61 um radius round                                             against 400
                u_solver/surface_2 holds that much free
                area (60 um before). The 310 cells leave
                90 of the 400 instances for sizing and
                hold repair. The three flops join
                clkbuf_late_change, which keeps five spare
                sinks under the fanout limit of 8. The
                changed revision's area gives 229.97 rows,
                so a height derived again would still be
                230 rows.
O9    high      Locked outline. The requirements add the    The locked die-area band moved with   Sign-off die area and outline against the
                outline to the locked limits at RTL         the outline to 3.60 to 3.70 mm2, and  locked limits; LEF abstract compare at
                freeze, and the LEF abstract goes to the    the integration notes give the chip   hand-off
                chip team, whose neighbours abut the north  team the new outline and pin
                and south edges. The die goes from          positions.
                4,173.60 x 892.08 to 4,173.60 x 876.96 um
                (63,100 um2 less) after freeze, and every
                west and east pin moves 7.56 um south. If
                the locked outline is still 892.08 um
                high, the sign-off outline check fails in
                both revisions and the chip floorplan no
                longer fits.
O10   low       Pin-edge halo. Section 12.2 gives a 5 um    Section 12.2 now gives the 5 um halo  Floorplan check of keep-outs; sign-off DRC
                halo to every macro side that faces open    to the east and west macro sides      (NW.b1, NBL.c, NBL.d)
                rows, yet puts the first full row 2.18 um   only, and the pin-edge rows their
                from the pin edge and the capture flops in  2.18 um.
                it. A 5 um halo on the pin edges would cut
                rows 32 and 197 and leave row 33 (MX, 5.96
                um away, n-well half toward the macro) as
                the first row.
====  ========  ==========================================  ====================================  ===========================================
