Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each
finding below came with a failing case and was checked against the plan. The plan was changed for every
finding but the last. The runs named here are those of the verification plan in the specification.

First round
-----------

==  ========  ===========================================  ============================================  ===============================
#   Severity  Failing case                                 Fix, or reason for none                       Covered by
==  ========  ===========================================  ============================================  ===============================
1   high      Pops were decided in T3 from head and        A backend beat reads all eight ring entries   ``protocol``, ``ring_full``;
              count, before the entry kinds are read.      in W4, and the pop decision, completions,     the pairing model
              With ring E1, E2, S or E1, S, E2, S and an   head update and context write move to R5.
              error on E1, ReadyForQuery must retire two   Skipped entries make no completion and are
              entries or one, and one wrong pop shifts     counted.
              every later pairing.
2   high      The framer chased up to four pointers        I0 and C1 prepare the beat's result for all   placed lane timing at the slow
              through a 16-way select, about 930 ps at     16 first offsets, and the loop only selects.  corner; ``framing`` (four
              the slow corner against about 550 ps.        The tracker composes its steps the same way.  starts on back-to-back beats)
3   high      A toggle flop inside the top made            ``axi_clk`` is an input from the chip's       early sign-off of the top's
              ``axi_clk``. It is unknown in four-state     clock controller, which also clocks the       constraints; four-state reset
              simulation or misbehaves in reset, and its   fabric. No divider or clock mux in the        check; ``reset_axi``,
              phase is unknown to the fabric, so half of   design.                                       ``reset_both``
              all resets miss setup by 709 ps at the AXI
              ports.
4   high      After reset the context words are random,    Every context word is written lost in 128     ``reset_core``, ``framing``;
              a core reset mid-traffic leaves stale        cycles after a core reset with ``ing_ready``  four-state reset check
              carries ("ELEC" read as a 1.16 GB length),   low. A lost connection waits for its first
              a length below 4 gives up to 16 starts a     beat. A length below 4 makes it lost. The
              beat, and the startup message is read as     first frontend message is untyped.
              typed.
5   high      Named prepared statements send Parse once,   An Execute whose Bind names a statement       ``protocol`` (two named
              then only Bind and Execute, so every         counts under the CRC-32C of the name; the     statements in turn)
              Execute took the last Parse's hash and two   unnamed statement keeps the last unnamed
              statements took one row.                     Parse's hash. The limitation is stated.
6   high      With registered request and grant, a slot    Each slot lands in a two-entry buffer in the  ``workload``, ``protocol``,
              granted one completion twice or idled a      top whose registered acknowledge means room   ``banks`` (every slot on one
              cycle after each grant, so pipelined simple  after this edge, and completions are handed   bank)
              queries (0.9 completions a beat, all on      to slots round-robin from beat to beat, so
              slot 0) held the lane to 12 to 17 GB/s.      each slot retires one a cycle.
7   medium    An AXI reset between a read's request and    The link master keeps its outstanding flag    ``reset_axi``, ``reset_core``
              response let the next read take the stale    through an AXI reset and drops the stale
              response, and a core reset that lost a       response. A core reset completes an accepted
              response left the AXI read hanging.          access with SLVERR.
8   medium    At ``SLOTS`` = 2 an extended-protocol        None. Below 4 the rate and latency goals are  ``workload`` at the chosen
              response opens with three starts in one      expected to fail on such traffic, and a       ``SLOTS``
              beat, so 12 beats take 13 cycles and the     shortfall stands as a listed miss.
              latency reaches 19 cycles.
9   medium    The 22.5 rate goal was read as bytes over    The figure is ``lane_bytes_per_ns``, 16       ``workload``
              time, which partial beats lower, and         bytes times beats over the cycles with valid
              "gbps" reads as gigabits.                    high times the period, goal 22.56.
10  medium    The 11,776 flops fixed by the requirements   Area planned at about 10,200 um2 in a 55 x    first placement of
              (4,292 um2) leave 0.08 um2 a cell in         420 um core, with each bank's regfiles side   ``qle_stats``; utilization
              8,800 um2, and a 51 um bank slice cannot     by side and a pin channel between them.       script
              stack two regfiles (67 um).
11  medium    Forwarding covered only consecutive          Forward from every update whose write is not  ``banks`` (X, Y, X and X,
              updates, so updates of one counter two       visible at the later read, a last-written     readout, X)
              cycles apart lost one increment.             word register included. The regfile's
                                                           read-during-write behaviour is stated.
12  low       The locked cell ceilings are twice the       None. The ceiling is twice the estimate       first synthesis record in
              planned sizes, beyond the machine's          because synthesis settings alone move the     ``runs/``
              110,000 cells a level.                       count by half. The count is read at the
                                                           first synthesis, ``SLOTS`` is set from it,
                                                           and a level over capacity is reported there.
==  ========  ===========================================  ============================================  ===============================

Second round
------------

The specification was then worked through the same way, and four cases had no stated outcome.

==  ========  ===========================================  ============================================  ===============================
#   Severity  Failing case                                 Rule                                          Covered by
==  ========  ===========================================  ============================================  ===============================
13  high      A full ring had no outcome. A client         A refused push is counted and blocks the      ``ring_full`` (ten pairs before
              pipelines ten Bind and Execute pairs         connection. Refused Syncs and Queries are     a Sync; frontend beats one, two
              before its Sync, and Executes 1 to 8 fill    counted up to three, and a ReadyForQuery      and three cycles after a freeing
              the ring. Dropping push 9 pairs completion   that finds no Sync or Query on the ring       backend beat); the pairing model
              9 with entry 10. Making the connection       takes one. Pushes resume when the count is
              lost leaves a pooled connection unmeasured   zero and no Execute was refused since. A
              for days. Stalling ingress hangs the lane,   fourth makes the connection lost. A push
              because the responses that free the ring     sees the pops of backend beats accepted at
              arrive on the same port. And the ring can    least three cycles before it, exactly.
              look full one cycle longer than it is.
14  high      Connections that open with SSLRequest are    After SSLRequest or GSSENCRequest the         ``framing`` (SSLRequest and
              misframed. The server answers a single       backend sends one untyped answer byte. 'N'    GSSENCRequest answered 'N', 'S'
              'N' without a length, and the client then    means another untyped message follows on      and 'G')
              sends an untyped StartupMessage. Treating    the frontend; any other answer makes the
              only the first frontend message as untyped   connection lost.
              reads ``00 00 00 54`` as a type and length,
              and 'N' with ``52 00 00 00`` as a 1.38 GB
              length.
15  high      The context holds one hash but the Execute   A context bit records that a named Bind (or   ``protocol`` (the unnamed hash
              rule needs two. Parse unnamed text A; Bind   a Query) overwrote the unnamed statement's    overwritten by a named Bind)
              unnamed, Execute; Bind "s1", Execute; Bind   hash. Executes of the unnamed statement then
              unnamed, Execute: the third Execute needs A  count under the reserved fingerprint
              again, and the context no longer has it.     0xFFFFFFFF until the next unnamed Parse.
16  high      Start times wrap undetected, so the slowest  Each lane sweeps its rings in idle cycles,    ``timestamps`` (a statement
              statements are recorded as fast. At          forcing one idle cycle after 16,384 busy      pending past a whole range)
              ``ts_shift`` 4 the 30-bit range is 12.2 s,   ones, so every entry is visited in each
              and a statement waiting one range plus 1 ms  quarter of the range. A start time older
              is binned as 1 ms and makes no slow-query    than half the range is moved up to exactly
              record.                                      half the range, so the entry ends in bin 15.
==  ========  ===========================================  ============================================  ===============================

The pairing model also found two gaps in the first full-ring rule, and both are in the specification. An
Execute refused after a refused Sync must keep the connection blocked after that Sync's ReadyForQuery,
and a Query sent while an extended-protocol batch is open makes the connection lost, because a server
that is skipping after an error discards it.
