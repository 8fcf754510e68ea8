Surviving mutants of the final revision's runs
==============================================

The mutants check of the final runs on the layouts of 162f33d passed its thresholds (top 26 of 30 and
19 of 20, lane 29 of 30 and 16 of 20) and named the survivors below. Each was traced against the
specification: either a legal stimulus makes it visible at the bench's checked outputs, and a test was
written, or no legal stimulus can, and the reason is given.

Top
---

=========  ==========================================  ===============================================
Mutant     Fault                                       Verdict
=========  ==========================================  ===============================================
90         framer ``error_inside`` on lane 1 (a        visible: a header below 4 bytes split across two
(control)  header's complete bit stuck at 0)           beats ran on lane 2 only; split on every lane, a
                                                       hand-made copy of the fault fails the framing run
                                                       (lane 1 word 9 reads 1800 for 1799), and the
                                                       top's mutants run catches it
4          ring ``set_cancel``, one bit of             partly: a full, old ring on one connection while
           ``write_conn == sweep_conn`` inverted       a neighbour pushes on every idle edge for more
                                                       than one sweep puts refreshed and stale entries in
                                                       different bins, which catches the whole compare
                                                       inverted; the netlist keeps sixteen compares, one
                                                       for each sweep set and ring slot, and the drawn
                                                       one is never met; all sixteen cost about one
                                                       sweep pass each, beyond the bench's 40 s
5          normalizer ``untyped_first`` loses          not visible: an untyped message starts at byte 0,
           ``untyped_start``                           which the chain's first start already marks;
                                                       byte 0 is the top byte of the length, so 'P' or
                                                       'Q' there means a length fault that ends the pass
                                                       with nothing hashed; a probe with such lengths
                                                       showed no difference at the normalizer's outputs
18         statistics link ``busy_next`` term stuck    not visible at the top: it only raises
           at 1                                        ``reg_req_ack`` between a request and its
                                                       response, while the top's link master holds
                                                       ``reg_req_val`` low until the response is taken
20         a context register file's write clock       not visible: each write comes half a cycle
           inverted                                    earlier with the same address, data and enable,
                                                       and the one read that could tell, at the write's
                                                       own edge to the same connection, is always served
                                                       by the forwarding register
=========  ==========================================  ===============================================

Lane
----

Mutant 31 (bit 1 of ``occupancy + pushes`` stuck at 0 in the tracker) is equivalent: the compare
against 8 reads only bits 3 and 4 of the sum. Control mutants 94, 96, 106 and 108 are the ones traced
in ``runs/qle_lane_signoff.rst``.

Status
------

The two new tests are on the branch ``bench-survivors`` (b5b75f8), not on main, because a bench change
needs whole runs of every level in both revisions again. On that branch the top's run of the final
revision (``--only bench,mutants``) caught 26 of 30 and 20 of 20, with mutant 90 now caught; the
twelve runs took 37.1 to 38.3 s in sign-off's build on a loaded machine, against 34.7 s on main, and
the workload figures stayed at 22.57 bytes a ns and 17 cycles. Coverage and the lane's mutants were not
run again there. Mutant 4 stays open.
