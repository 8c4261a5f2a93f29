============================================
Ovenbird-FTND Detector Cluster Design Review
============================================

1 Findings
==========

The plan of the cluster was reviewed twice, each time from the requirements and the plan
alone. Each review worked concrete cases through the plan and reported only faults that it
could show. Findings R1 to R11 come from the first review and S1 to S6 from the second. A
blocking finding stops the design from meeting its function or a target, a serious one
gives wrong results or a missed target in some cases, and a minor one costs margin or
leaves a check open. The fixes are part of the Detector Cluster Specification. Every cover
of R1 to R11 and S1 to S6 has been run, the layout checks on the final layout of both
levels. The findings are listed below.

+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| Id  | Failing case                           | Severity | Fix                                | Covered by                                 |
+=====+========================================+==========+====================================+============================================+
| R1  | The pair clock gates had their test    | blocking | The pair and top gates have their  | Scan shift simulation of all 70 chains on  |
|     | enable on scan_en. In shift all four   |          | test enable tied low and take a    | the final netlists, which counts each pair |
|     | passed each clk edge, and all          |          | ring bit as enable in shift. The   | clock's pulses (make check-scan-cluster).  |
|     | partitions shifted at 1 GHz on the     |          | ring runs on the free-running clk, | Shift-mode timing with the four shift      |
|     | same edge, with four times the planned |          | is reset by rst_n and is not       | clocks, sign-off and flat.                 |
|     | shift power and a period shorter than  |          | scanned.                           |                                            |
|     | the 1.8 ns scan port budget. The ring  |          |                                    |                                            |
|     | ran on shift_clk0 and stopped after    |          |                                    |                                            |
|     | its first pulse.                       |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R2  | After an egress stall the ingress      | blocking | Pass-1 LLRs are stored as 5 bits,  | Partition runs ``bursts`` and ``s1``.      |
|     | refilled at 4 samples per cycle and    |          | five to a word, and each engine    | Model tests                                |
|     | window k+8 started about 273 cycles    |          | owns 32 words of llr1_ram.         | ``test_bursts_after_output_gaps`` and      |
|     | after window k. Engine 1 then          |          |                                    | ``test_llr1_ram_shared_by_p2f_and_p1b``.   |
|     | overwrote pass-1 LLRs in llr1_ram      |          |                                    |                                            |
|     | before engine 0's P2F had read them.   |          |                                    |                                            |
|     | Two windows of 40 words do not fit in  |          |                                    |                                            |
|     | 64.                                    |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R3  | With in_valid always high a window     | blocking | A window is loaded only after its  | Cluster and partition runs ``sustained``   |
|     | reaches the same engine every 683      |          | engine has finished P2B. The       | with in_valid always high, bit for bit     |
|     | cycles, while the engine needs up to   |          | ingress credits stop meanwhile and | against the model. Model test              |
|     | 727. The load overwrote samples that   |          | throttle the stream.               | ``test_unread_word_is_protected``.         |
|     | P2B still had to read and corrupted    |          |                                    |                                            |
|     | the first 23 symbols of the window.    |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R4  | An ingress FIFO of 8 samples covers    | blocking | The FIFO holds 16 beats (64        | Figure bench_llrs_per_kcycle of the        |
|     | 2.9 cycles at 2.78 samples per cycle,  |          | samples), and the specification    | cluster run ``sustained``. Model test      |
|     | against a credit loop of about 6       |          | derives the depth from the credit  | ``test_sustained_rate``.                   |
|     | cycles to the far column. The stream   |          | round trip.                        |                                            |
|     | was limited to 1.3 samples per cycle.  |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R5  | Forward metrics stored as 8-bit        | serious  | The distance of each state below   | Model tests                                |
|     | differences to state 0 clipped the     |          | the best state of its step is      | ``test_saturated_storage_keeps_decisions`` |
|     | best state when it lay more than 127   |          | stored, saturated at 255.          | and ``test_wrapped_metrics_match``. Case   |
|     | above state 0. For a realistic channel |          |                                    | ``corner`` in the runs ``stalls`` with     |
|     | that happened at about half of the     |          |                                    | seed 2 of both testbenches.                |
|     | positions and nearly doubled the       |          |                                    |                                            |
|     | pass-1 errors.                         |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R6  | With one active tap set per partition  | serious  | Each engine has an active set and  | Cluster and partition runs ``commit``.     |
|     | and two engines that are never idle    |          | takes the shadow set when it       |                                            |
|     | together, a commit changed I(s) and    |          | starts a marked window. S2         |                                            |
|     | the canceller taps in the middle of    |          | extended the marking to 16         |                                            |
|     | windows, at different stream positions |          | windows.                           |                                            |
|     | in different columns.                  |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R7  | At power-up with tck stopped and       | serious  | The TAP and the reset              | Four-state simulation of the final         |
|     | tap_trst_n low, the synchronously      |          | synchronizers use the kit's flop   | netlists after reset with tck stopped,     |
|     | reset TAP flops stayed unknown, and    |          | with asynchronous clear.           | three release orders (make check-xprop-    |
|     | the BIST sequencer passed the unknown  |          |                                    | netlist). Cluster run ``tap_reset``.       |
|     | value to all partitions.               |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R8  | The IR split of 0.5% in the partition  | serious  | The split is 0.3% and 2.1% at the  | Sign-off IR check at both levels. Own sum  |
|     | and 1.9% in the cluster grid left no   |          | load. Bumps are modelled as pads   | of both levels at 1.25 times the larger    |
|     | margin. A point-fed bump model gives   |          | on the M9 straps, and the bumps    | load, with maps (make ir-sum).             |
|     | about 4.6% in the cluster grid and a   |          | beside the keep-out are checked    |                                            |
|     | pad-fed one about 1.8%.                |          | first.                             |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R9  | Tap words left the register file on    | minor    | The coefficient bus is registered  | Flat timing of both netlists with their    |
|     | axi_clk and reached the partitions'    |          | on clk in the spine before it fans | parasitics at the fast corner, every mode  |
|     | gated clk over about 300 um with no    |          | out.                               | (make flat-timing).                        |
|     | register between, and each coefficient |          |                                    |                                            |
|     | bit needed hold buffers.               |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R10 | scan_en is a constant in shift and in  | minor    | The clock generator closes all     | Scan shift simulation across 13 handovers  |
|     | capture, and its change against the    |          | gates for at least 8 clk cycles    | on the RTL and the final netlists (make    |
|     | free-running clk was not timed.        |          | around the change. S3 extended the | check-clocks-rtl, check-scan-cluster).     |
|     |                                        |          | sequence.                          | Cluster run ``test_mode``.                 |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| R11 | rst_n alone cleared the partitions'    | minor    | After rst_n the tap set is sent    | Cluster run ``reset``.                     |
|     | tap sets but not the AXI registers,    |          | again with a commit before         |                                            |
|     | which then showed taps that the        |          | in_ready rises. S6 refined which   |                                            |
|     | detector no longer used.               |          | set is sent.                       |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| S1  | After reset at 4 samples per cycle,    | blocking | Both ports are arbitrated with     | Model tests                                |
|     | engine 0 can run P2F while engine 1    |          | writes first. P2F reads llr1_ram   | ``test_llr1_ram_shared_by_p2f_and_p1b``,   |
|     | runs P1B, both using the single        |          | ahead of use, and the out_ram      | ``test_out_ram_read_out_meets_p2b`` and    |
|     | llr1_ram port every 5 cycles. When     |          | read-out pauses for a P2B write.   | ``test_canceller_interlock``. Partition    |
|     | both accesses fall in one cycle, one   |          | The arbiters also cover the        | run ``s1``. One-user assertions in the     |
|     | is lost. A delayed out_ram read-out    |          | hazards between the phases of one  | model and the RTL.                         |
|     | meets the other engine's P2B in the    |          | engine.                            |                                            |
|     | same way.                              |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| S2  | Only the first window after a commit   | blocking | Sixteen consecutive windows are    | Cluster runs ``idle_commit`` and           |
|     | was marked. The other 15 engines did   |          | marked. Tap writes and COMMIT      | ``commit``.                                |
|     | not take the set, the commit stayed    |          | complete at once in the register   |                                            |
|     | pending and the next tap write waited  |          | file, and only the transfer to the |                                            |
|     | indefinitely. Without sample traffic a |          | partitions waits.                  |                                            |
|     | tap write after a commit got no        |          |                                    |                                            |
|     | response.                              |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| S3  | The flops saw a scan_en change before  | blocking | The clock generator makes the scan | Scan shift simulation at each phase of     |
|     | the clock generator did. At the end of |          | enable of all flops. It finishes   | scan_en against the ring, equal pulse      |
|     | shift pair 1 could capture over its    |          | the ring round, closes the gates,  | counts per pair (make check-clocks-rtl,    |
|     | pattern while pairs 2 and 3 got one    |          | switches the scan enable between   | check-scan-cluster). Cluster run           |
|     | shift fewer than pair 0. At the end of |          | two waits of 8 cycles and reopens  | ``test_mode``.                             |
|     | capture the chains shifted at 1 GHz    |          | at ring bit 0.                     |                                            |
|     | until the gates closed.                |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| S4  | In capture the gates stayed open, and  | blocking | Capture passes two clk pulses to   | Scan shift simulation that counts the      |
|     | the number of capture edges depended   |          | the partitions and the top level   | capture pulses (make check-scan-cluster).  |
|     | on how long scan_en was low and on its |          | and one axi_clk pulse to the AXI   | Capture-mode timing, sign-off and flat.    |
|     | phase against clk. test_mode also      |          | domain. The AXI test clock         |                                            |
|     | switched the AXI domain to the 1.0 ns  |          | multiplexer follows the internal   |                                            |
|     | top clock.                             |          | scan enable.                       |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| S5  | An asynchronous reset assertion        | serious  | Two ordinary flops follow each     | Cluster runs ``axi_reset`` and ``reset``,  |
|     | reached synchronously reset flops at   |          | reset synchronizer and clock the   | with axi_rst_n and rst_n in each clk cycle |
|     | any point in the cycle. axi_rst_n      |          | assertion as well. The minimum     | of a transfer.                             |
|     | during a tap transfer could clear the  |          | reset lengths include them.        |                                            |
|     | address but not the valid, or look     |          |                                    |                                            |
|     | like a commit, and the core took a     |          |                                    |                                            |
|     | wrong tap or a false commit.           |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| S6  | rst_n alone while software was part    | serious  | After rst_n the last committed set | Cluster run ``reset``.                     |
|     | way through a new set sent the         |          | is sent, not the shadow values.    |                                            |
|     | uncommitted shadow values with a       |          |                                    |                                            |
|     | commit. The engines then used a mix of |          |                                    |                                            |
|     | two sets that was never committed.     |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+

2 Release 1.1 memory BIST ECO
=============================

Release 1.1 changes the memory BIST comparator of the routed partition by a functional ECO
(Detector Cluster Specification, section 10.2). The ECO was reviewed in the same way, from
the requirements, the plan with the ECO, the released controller and wrappers, and the
BIST part of the Detector Cluster Interface. The review confirmed the false-fail window of
three cycles before the start, the three-stage delay, the run length of 2,566 cycles, the
coupling fault that only the descending element (r0, w1) detects, and the controller's
chain of 681 flops after stitching. Its findings E1 to E7 are listed below in the same
form. Their covers ran in the clean build of release 1.1 (runs SF2, SP4, SC6 and V10 in the
record of runs).

+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| Id  | Failing case                           | Severity | Fix                                | Covered by                                 |
+=====+========================================+==========+====================================+============================================+
| E1  | The cluster was taken as unchanged by  | serious  | The cluster keeps its placement    | Frozen and levels checks of the cluster's  |
|     | the ECO, but its scan description      |          | and routing, and its GDS is merged | ECO sign-off configuration. Scan           |
|     | (partition chains of 678 flops), the   |          | again with the 1.1 partition. Its  | description and scan shift simulation on   |
|     | levels check (its design file named    |          | ECO design file names the patched  | the 1.1 partition. Flat BIST on the final  |
|     | the 1.0 partition RTL) and the flat    |          | RTL copy. Its scan description,    | netlists of release 1.1. Flat timing, skew |
|     | timing read the partition.             |          | scan shift simulation, flat BIST,  | and IR sum on the 1.1 partition.           |
|     |                                        |          | flat timing, skew and IR sum run   |                                            |
|     |                                        |          | on the 1.1 partition.              |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| E2  | Fault hooks in the SRAM models and new | serious  | Every RTL, test and model change   | Whole sign-off of release 1.0's own        |
|     | tests in the testbenches would have    |          | of release 1.1 is a patch that     | configurations on its rebuilt databases    |
|     | changed the models and runs of the     |          | make applies to a copy. Release    | (run V10), and its benches in CI.          |
|     | release 1.0 sign-off.                  |          | 1.0 is rebuilt and signed off from |                                            |
|     |                                        |          | its own sources and                |                                            |
|     |                                        |          | configurations.                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| E3  | The ECO stage had no timing repair, so | serious  | Setup and hold are repaired after  | Setup and hold at both corners in every    |
|     | the new flop-to-flop and scan paths    |          | the new flops are stitched, with   | mode, and the frozen check, of the         |
|     | would have reached sign-off without    |          | the unchanged cells locked and the | partition's ECO sign-off configuration.    |
|     | hold repair at the fast corner.        |          | hold margin of release 1.0.        | Flat timing on the 1.1 partition.          |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| E4  | A one-cycle low of ``mbist_run`` left  | minor    | ``read_issued`` is cleared while   | Equivalence of the ECO netlist with the    |
|     | the issued bits set, so the data of a  |          | ``mbist_run`` is low.              | patched RTL. No bench run drives a         |
|     | functional read made in that cycle was |          |                                    | one-cycle low of ``mbist_run``.            |
|     | compared after ``mbist_run`` rose      |          |                                    |                                            |
|     | again.                                 |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| E5  | A 64x28 address qualifier taken from   | minor    | None. Once ``read_issued`` masks   | Partition run ``mbist_traffic``, with      |
|     | the address counter would have missed  |          | the reads issued before the start, | functional reads of every macro kind in    |
|     | the reads of words 61 to 63, because   |          | the wrappers return data only for  | flight at the start.                       |
|     | the counter has moved on when their    |          | the controller's own reads.        |                                            |
|     | data returns.                          |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| E6  | The run-length goal of the ECO used    | minor    | The goals are 2,566 cycles at the  | Goals of both ECO sign-off configurations. |
|     | the 2,910 cycles polled through the    |          | partition and 2,670 at the         | Run-length assertions of the partition     |
|     | TAP instead of the testbench figures   |          | cluster.                           | runs ``mbist_traffic`` and                 |
|     | ``mbist_cycles``.                      |          |                                    | ``mbist_faults`` and the cluster run       |
|     |                                        |          |                                    | ``mbist``.                                 |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| E7  | Release 1.0 allows a BIST start during | minor    | The plan was corrected. The        | Partition run ``mbist_traffic`` and the    |
|     | traffic and declares the fail bits of  |          | Detector Cluster Interface,        | start during traffic in the cluster run    |
|     | that run invalid, but the plan of the  |          | sections 4.4 and 8, gives the      | ``mbist``. The fault entry of each ECO     |
|     | ECO stated that release 1.0 forbade    |          | outcome of such a start in each    | sign-off configuration that restores the   |
|     | such a start.                          |          | release.                           | 1.0 comparator, under which these runs     |
|     |                                        |          |                                    | must fail.                                 |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+

3 Release 2.0 speed grade
=========================

Release 2.0 adds the 1.1 GHz speed grade of the same design (Detector Cluster Specification,
section 15). The grade was reviewed in the same way, from the requirements, the plan with the
grade, the released constraints, the TAP, BIST sequencer and spine RTL, both testbenches with
the bench patch of release 1.1, the record of runs, and the draft limits of ftnd_part_1100
and ftnd_cluster_1100. The review confirmed the logic time of 836 ps per clk cycle against
924 ps, the IR drops scaled to 0.313% and 1.95% against the new shares of 0.33% and 2.07%,
the throughput of 3.13 GS/s per cluster, and the polled BIST count of 2,941 clk cycles at
0.908 ns. A short run of the release 1.1 testbenches at 0.909, 0.908 and 0.900 ns had found
the reset failures at 0.909 ns, caused by the rounding of the half period to whole
picoseconds, and the failure of the polled count. Findings G1 to G8 are listed below in the
same form. Each cover names the check or sign-off run of the grade that must show the fix.

+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| Id  | Failing case                           | Severity | Fix                                | Covered by                                 |
+=====+========================================+==========+====================================+============================================+
| G1  | Shift clocks made as clk / 4 from a    | serious  | The chip runs clk at 1.0 GHz while | Scan shift simulation through all 70       |
|     | 0.908 ns clk run at 275 MHz, 0.908 ns  |          | the block shifts. The shift limits | chains on the grade's final netlists, with |
|     | apart, against the four 250 MHz clocks |          | (4.0 ns, clk at 1.0 ns in shift),  | clk at 1.0 ns in shift (make               |
|     | 1 ns apart that keep shift inside the  |          | the shift constraints and the scan | check-scan-cluster). Shift mode of the     |
|     | package's droop budget.                |          | shift simulation stay as in        | grade's cluster sign-off, with clk at      |
|     |                                        |          | release 1.0, and capture is timed  | 1.0 ns in shift in the locked limits of    |
|     |                                        |          | at 0.908 ns. Stated as an          | ftnd_cluster_1100.                         |
|     |                                        |          | integration condition of the       |                                            |
|     |                                        |          | grade.                             |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| G2  | The locked cluster testbench asserts a | serious  | A bench patch of the grade's own   | Cluster run ``mbist`` with the grade's     |
|     | polled BIST count of 2,670 clk cycles, |          | replaces that one assertion with   | bench patch. ``make grade-bench-fault``,   |
|     | but at 0.908 ns done is first seen at  |          | one derived from the specified     | a March that stops after its fifth element |
|     | 2,941. An assertion on the first       |          | latencies, which gives             | under which the derived count must fail,   |
|     | capture after the March fails as well, |          | 2,941 cycles at 0.908 ns and 2,670 | since the fault entry ``short_march`` of   |
|     | because done passes a two-flop         |          | at 1.0 ns. Nothing else in the     | the configuration can't show it while the  |
|     | synchronizer on tck.                   |          | testbenches changes.               | run stands in tb/pending.                  |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| G3  | The routed partition is at 55.8%       | serious  | Closure starts from the routed     | Synthesis trial of the partition at        |
|     | against the 56.0% bound, about 25 um2  |          | databases of release 1.1. SLVT     | 0.908 ns, 24,401 cells and 5,217.6 um2     |
|     | of room, which a new synthesis at      |          | swaps, which take no area, come    | against 23,796 and 5,164.6 um2 at 1.0 ns,  |
|     | 0.908 ns with sizing and a larger hold |          | first, then sizing within the area | 53.0 um2 more, which does not fit. ECO     |
|     | margin would exceed.                   |          | left. A new synthesis is taken     | stages of the grade from the routed        |
|     |                                        |          | only if a trial fits. Hold margins | databases of release 1.1. Utilization and  |
|     |                                        |          | stay those of release 1.0, 10 ps   | hold buffers in the targets check on the   |
|     |                                        |          | in the flow and 15 ps at the ECO   | grade.                                     |
|     |                                        |          | stage.                             |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| G4  | Not every path loses 92 ps. Paths      | minor    | The loss is stated by clock: 92 ps | Setup and hold of every mode with clk at   |
|     | within the axi_clk domain lose 184 ps. |          | on clk and between clk and         | 0.908 ns and axi_clk at 1.816 ns, in both  |
|     |                                        |          | axi_clk, 184 ps on axi_clk, none   | grade sign-off configurations.             |
|     |                                        |          | in shift.                          |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| G5  | Constraint figures derived for 1.0 ns, | minor    | Every such figure is derived from  | The grade files of the constraints,        |
|     | such as the bounds of one core period  |          | the grade's period, so that its    | constraints/ftnd_part/grade.sdc and        |
|     | on the crossings and the port windows, |          | written reason stays true.         | constraints/ftnd_cluster/grade.sdc, from   |
|     | change their meaning at 0.908 ns.      |          |                                    | which every figure of the period is        |
|     |                                        |          |                                    | derived, read by the sdc check of both     |
|     |                                        |          |                                    | grade sign-off configurations.             |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| G6  | The AXI ports run at 550.7 MHz in the  | minor    | Stated as an integration condition | Detector Cluster Integration Notes,        |
|     | grade, so it is not a drop-in          |          | of the grade.                      | section 2. The grade and conditions lines  |
|     | replacement on the AXI side.           |          |                                    | of the release 2.0 hand-off manifest.      |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| G7  | A new synthesis restitches the chains  | minor    | The chains and their descriptions  | The project's own check that compares the  |
|     | by location, so the scan descriptions  |          | are new if a new synthesis is      | grade's scan chains with those of release  |
|     | would change.                          |          | taken, and unchanged on the ECO    | 1.1. Scan shift simulation held to the     |
|     |                                        |          | path.                              | grade's scan descriptions.                 |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| G8  | "Within the SLVT share" could be read  | minor    | A one-cycle loop counts as a miss  | SLVT share of each level, measured by the  |
|     | as the planned 10% or as the           |          | only at the limit of 25%.          | targets check on the grade's final         |
|     | specification's 25%.                   |          |                                    | netlists against the limit of 25%, with    |
|     |                                        |          |                                    | 10% planned.                               |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+

4 Release 2.1 speed grade
=========================

Sign-off of release 2.0 left the grade's cluster open on two faults of the plan, which are
listed below as G9 and G10. Release 2.1 removes both without a change to the RTL or the
placement, and its partition takes the 20 ps setup aim of its cluster, because the forward
RAM read path rests on a typical-only SRAM model.

+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| Id  | Failing case                           | Severity | Fix                                | Covered by                                 |
+=====+========================================+==========+====================================+============================================+
| G9  | The cluster's grade limits gave        | serious  | The limits give axi_clk 2.0 ns     | The sdc check in shift of the cluster's    |
|     | axi_clk no period in shift, so the     |          | (clk / 2) in shift. The shift      | grade sign-off, on the shift constraints   |
|     | functional 1.816 ns bound it there     |          | constraints, which already give    | of release 1.0.                            |
|     | against clk at 1.0 ns, and the AXI     |          | 2.0 ns, stay as they are.          |                                            |
|     | gate's enable missed by 648 ps on edge |          |                                    |                                            |
|     | pairs that the chip never gives.       |          |                                    |                                            |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+
| G10 | The release 1.1 bench starts its       | serious  | The grade's bench patch places     | Cluster run ``mbist`` at 0.900, 0.904,     |
|     | traffic session's BIST after TAP scans |          | that start on clk, with the tck    | 0.908, 0.912 and 1.0 ns with the same      |
|     | counted in ns. At 0.904 and 0.908 ns   |          | rise that loads MBIST_CTRL 1,553   | reads in flight (``make                    |
|     | the start misses every output RAM      |          | clk cycles after the release of    | grade-bench-periods``). ``make             |
|     | read, so the claim of a read of each   |          | the core reset that starts the     | grade-bench-comparator``, under which the  |
|     | macro kind in flight fails, and with   |          | session's traffic. Every assertion | traffic session must end with fail bits on |
|     | it coverage, mutants and the netlist   |          | stays, with the same bounds.       | release 1.0's comparator. Coverage,        |
|     | simulation of the cluster.             |          |                                    | mutants and netlist simulation in the      |
|     |                                        |          |                                    | cluster's grade sign-off.                  |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------------------+


5 Releases 1.2 and 2.2 spare base
=================================

A review of the plan for spare cells in the base layers (Architecture Plan, section 12)
read the plan, the requirements, the reset RTL and the power-up record, and looked for
faults in ordinary operation, at power-up and mode changes, and against the budgets. Its
findings are listed below as SB1 to SB6. Each names the test or run that answers it in
releases 1.2 and 2.2, or the release that will.

+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| Id    | Failing case                             | Severity   | Fix                                  | Covered by                                   |
+=======+==========================================+============+======================================+==============================================+
| SB1   | The planned port fix gated in_ready and  | serious    | Each port is ANDed with a reset      | make check-spares (groups by the port        |
|       | out_valid with core_reset_n, an ordinary |            | cleared asynchronously by rst_n      | registers, rst_n and the rst_n paths).       |
|       | flop that powers up in either state and  |            | (rst_n buffered, or a spare flop     | Releases 1.3 and 2.3 AND each port with      |
|       | falls only after edge 2. A partition     |            | with asynchronous clear next to the  | rst_n on the spares; make check-powerup with |
|       | whose reset stage powers up low under a  |            | port). Spare groups stand by each    | its partition-rule and rst_n-rule fault      |
|       | running pair clock is in reset from edge |            | port register, by rst_n and along    | runs, on the RTL and on the final netlists   |
|       | 1 while the gated in_ready is still high |            | both rst_n paths.                    | (run SF7).                                   |
|       | on edge 2.                               |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| SB2   | One list of spare sites was to build     | serious    | The list holds only sites free in    | make spare-site-fault (a site on a hold      |
|       | both grades as one base, but the grade's |            | the final layouts of both grades,    | buffer of the grade stops the stage). make   |
|       | repair added its own buffers, so a site  |            | and the stage stops on a taken site. | spare-table, which requires the groups of    |
|       | free in release 1.1 can be taken in      |            | The grades share the sites, not one  | both releases to agree.                      |
|       | release 2.1.                             |            | base.                                |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| SB3   | A port gate driven by a flop in the      | serious    | No new clk-launched path may reach a | make spare-port-plan, in each grade. At      |
|       | middle of the spine gives a clk path of  |            | port from afar. The gate's reset is  | sign-off of releases 1.3 and 2.3 (run SF7)   |
|       | about 400 ps to out_valid, against about |            | asynchronous on assertion, or comes  | the port register paths keep 151.8 and 59.8  |
|       | 378 ps of budget at 0.908 ns, and a      |            | from a flop next to the port.        | ps, and only the port register and rst_n     |
|       | base-layer fix leaves no swap or resize  |            |                                      | reach each port (make portfix-timing).       |
|       | to close it.                             |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| SB4   | The own power-up check requires each     | minor      | The fix's release changes the        | Releases 1.3 and 2.3: the power-up check     |
|       | code's bound to be reached, so the fix   |            | check's bounds and the documents'    | takes the rst_n rule and the partition rule  |
|       | fails it in every code unless its bounds |            | bounds together.                     | in place of the per-code bounds, and the     |
|       | change with it.                          |            |                                      | documents change with it (run SF7).          |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| SB5   | The group table counted 15 cells as 14,  | minor      | Twelve groups are 20.47 um2 and      | Partition utilization 56.0% with the spares  |
|       | and the flow excludes the xp cells, so a |            | leave the partition inside the band. | (make check-targets), 55.96% at sign-off.    |
|       | group is about 1.7 um2.                  |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| SB6   | The port gate must stand ahead of the    | minor      | The AND goes ahead of the port       | The metal-only stage of releases 1.3 and 2.3 |
|       | port buffer at each switching port, or   |            | buffer.                              | wires the AND ahead of each port buffer; the |
|       | the electrical rule of a buffer at each  |            |                                      | electrical check passes in their sign-off    |
|       | such port fails.                         |            |                                      | runs (PSC3, PSC2).                           |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+


6 Releases 1.3 and 2.3 port fix
===============================

A review of the plan for the metal-only port fix (Architecture Plan, section 13) read the
plan, the requirements, the reset RTL, the constraints, the configurations of releases 1.2
and 2.2, the power-up and port-trial records and the sign-off command's crossings and frozen
checks. It looked for faults in ordinary operation, at power-up and mode changes, and
against the budgets. It also checked the timer's handling of a maximum delay to a port with
an output delay, the frozen check's base layers, the locked testbench's handshake rule at a
core reset and the value of rst_n in the test modes, and found that they fit the plan. Its
findings are listed below as M1 to M3, with the test, run or document that answers each in
releases 1.3 and 2.3.

+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| Id    | Failing case                             | Severity   | Fix                                  | Covered by                                   |
+=======+==========================================+============+======================================+==============================================+
| M1    | The gated ports change at a time set by  | serious    | The interface description states     | Detector Cluster Interface, section 7.2.     |
|       | rst_n alone, in every reset and not only |            | that both ports can change at any    | Detector Cluster Integration Notes, section  |
|       | the first. At 0.908 ns out_valid reaches |            | time from the fall of rst_n and      | 3, with D, the arcs of the timing views and  |
|       | its pin 577 ps after rst_n, so a fall of |            | carry no transfer until the 3rd      | the two conditions on the chip.              |
|       | rst_n about 0.17 ns before edge 1 puts   |            | edge. The integration notes make it  |                                              |
|       | the change at the decoder's setup limit  |            | a condition that the equalizer and   |                                              |
|       | for edge 2 (at 1.0 GHz, in_ready 38.5 ps |            | decoder flops that take them are     |                                              |
|       | before edge 1). The receiving flop can   |            | cleared asynchronously by the same   |                                              |
|       | go metastable or split a FIFO push, and  |            | rst_n. A chip that cannot meet it    |                                              |
|       | no bench or netlist simulation has the   |            | takes release 1.2 or 2.2.            |                                              |
|       | delays to show it.                       |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| M2    | The planned fault run of the power-up    | serious    | Each rule has its own fault run. The | The power-up check's partition-rule and      |
|       | check on release 1.2's RTL would fail on |            | partition rule, with the rst_n rule  | rst_n-rule fault runs, on the RTL of both    |
|       | the new rule that the ports are low      |            | off, fails on release 1.2's RTL, at  | grades.                                      |
|       | while rst_n is low in nearly every       |            | least on the 111 starts from SHIFT   |                                              |
|       | start. The partition rule that answers   |            | of record PU1. The rst_n rule fails  |                                              |
|       | record PU1 would then never be seen      |            | on the patched RTL with one port's   |                                              |
|       | failing, and on the patched RTL it       |            | AND removed. Both counts are         |                                              |
|       | cannot fail.                             |            | recorded.                            |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| M3    | A crossing entry naming the raw rst_n    | serious    | No new crossing entry. The reset     | The crossings check of the sign-off command  |
|       | into the two gates matches no crossing,  |            | entry stays as it is, and the timing | on the first ECO netlist of release 1.3,     |
|       | because the path runs from port to port  |            | checks carry the bound of the path.  | which passed with 10 of 10 items and no new  |
|       | through no register, and the crossings   |            |                                      | entry.                                       |
|       | check fails on a name that matches       |            |                                      |                                              |
|       | nothing. Without a destination the entry |            |                                      |                                              |
|       | would take rst_n's synchronizer          |            |                                      |                                              |
|       | crossings ahead of the reset entry.      |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+


7 Releases 1.4 and 2.4 BIST status ECO
======================================

A review of releases 1.4 and 2.4 read the RTL and bench patches, the ECO stage's scripts,
the sign-off configurations and the documents, and ran the mbist run of the bench without
delays on the mended RTL and on four wrong mends of the TAP in both grades. It looked for
faults at each reset and at Test-Logic-Reset, across the crossing of done and the fail
bits into tck, in the documented edge counts and in the layout stage. It found the logic
of the mend, the crossing reason of both configurations, the clock and clear of the new
flops, the 122-cycle wait of the BIST sequence and the list of routed nets to fit. It ran
no sign-off, equivalence check, timing analysis or netlist simulation. Its findings are
listed below as B1 to B4.

+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| Id    | Failing case                             | Severity   | Fix                                  | Covered by                                   |
+=======+==========================================+============+======================================+==============================================+
| B1    | The sweep lets rst_n fall only long      | serious    | The mbist run also captures          | make bistfix-bench (70 captures after the    |
|       | after done shows, so its captures come   |            | MBIST_STATUS on tck edges 2 to 8     | done rise) and make bistfix-bench-fault,     |
|       | on tck edge 1 or 2 after the clear. A    |            | after the done rise, with rst_n      | with the faults status_done_synced and       |
|       | TAP that shows done straight from its    |            | falling at ten points before each    | fail_sampled_late of both sign-off           |
|       | synchronizer reads 001 when rst_n falls  |            | capture. Both wrong mends are fault  | configurations (run BF2).                    |
|       | 12 to 28 ns after the sequencer's done   |            | runs.                                |                                              |
|       | rises and the capture is on edge 3, and  |            |                                      |                                              |
|       | one that samples the fail bits until     |            |                                      |                                              |
|       | done shows reads 001 on edge 5. Both     |            |                                      |                                              |
|       | passed the whole bench.                  |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| B2    | The interface gave the edge counts of    | minor      | Detector Cluster Interface, section  | Detector Cluster Interface, section 6. No    |
|       | MBIST_STATUS as exact. A clk edge that   |            | 6, states both cases, and the        | simulation has the delays to show it.        |
|       | sets or clears done within the first     |            | integration notes refer to it. The   |                                              |
|       | synchronizer flop's setup window of tck  |            | 122-cycle wait already allowed the   |                                              |
|       | edge 1 is taken one edge late, so done   |            | late edge.                           |                                              |
|       | may first read 1 on edge 6, and a        |            |                                      |                                              |
|       | capture on edge 3 after a clear may      |            |                                      |                                              |
|       | still read the old status.               |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| B3    | The reason of the maximum delays between | minor      | None in these releases. The file is  | Open item of the README.                     |
|       | tck and clk in the cluster's common      |            | shared with releases 1.0 to 2.3, and |                                              |
|       | constraints says that the fail bits are  |            | a change would alter what they hand  |                                              |
|       | read only once done is seen. Releases    |            | off.                                 |                                              |
|       | 1.4 and 2.4 sample them on every tck     |            |                                      |                                              |
|       | edge until the synchronized done rises   |            |                                      |                                              |
|       | and then hold them.                      |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
| B4    | The ECO stage removes every filler and   | minor      | The comments and the reason state    | The frozen check of the sign-off counts no   |
|       | fills the die again, so about 11,000     |            | the die-wide fill. The layout is     | filler. DRC and LVS of the final layout (run |
|       | filler sites far from the new cells are  |            | unchanged.                           | BF2).                                        |
|       | filled anew and 529 fillers in unchanged |            |                                      |                                              |
|       | places change size. The stage's comments |            |                                      |                                              |
|       | and the frozen table's reason said that  |            |                                      |                                              |
|       | fill only gave way to the new cells.     |            |                                      |                                              |
+-------+------------------------------------------+------------+--------------------------------------+----------------------------------------------+
