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

Runs of abbda52
---------------

The whole runs on the layouts of abbda52 (``runs/signoff_type_bytes.rst``) drew the mutants again on the
mended RTL. Their survivors repeat those above under new numbers (the base top's 4, 16, 19 and control
90; the base lane's 27, the tracker's sum bit traced as equivalent; both lanes' controls 94, 96, 106 and
108), and two are new:

=========  ==========================================  ===============================================
Mutant     Fault                                       Verdict
=========  ==========================================  ===============================================
17 (base   bundle ``start``: bit 171 of ``framed``     visible: bit 171 is ``start_header_done[2]``,
top)       (``start_header_done[2]``) inverted in the  read for ``start[1]`` only when ``shift`` is 1;
           start selection of lane 1                   a true 1 read as 0 hides that message's body
                                                       bytes in the beat. Lane 1 needs a beat after a
                                                       lone type byte that holds the rest of that
                                                       header, a whole short message, and a Query
                                                       header with body bytes (for example the rest of
                                                       a Sync, a Flush, then ``Q`` and two text bytes).
                                                       ``framing_starts`` has that shape on lane 0
                                                       only. A hand-made copy in all four lanes fails
                                                       the framing run (a fingerprint counted 20 times
                                                       for 21); limited to lane 1 it passes all twelve
                                                       runs, as the mutant does. A lane 1 case of that
                                                       shape is not yet in the bench
5 (final   tracker ``body_starts_nul``: ``nul[5]``     not visible: for the third message of a pass
lane)      stuck at 1 where the third message's body   the index is its offset plus 5, and byte 5 is
           start selects the NUL flag                  chosen only at offset 0, where ``start[2]`` is
                                                       not valid and ``has_body`` masks the flag; a
                                                       hand-made copy passes all twelve runs of the
                                                       final bench, and a probe never saw a third
                                                       message's body start at byte 5
=========  ==========================================  ===============================================

Status
------

The two tests were not landed, and the branch that held them is not in this repository; the bench of
abbda52 does not have them. Mutant 4 stays open.
