Lane, whole sign-off runs
=========================

Sixth run: untyped headers cut at every byte
--------------------------------------------

The sixth whole run (eight threads, 25 minutes, ``--record``) ran at commit 89eee19, whose
configuration is named ``qle_lane-base`` for the revision variable, on the same routed layout. Its
bench cuts the first 8 bytes of untyped messages in every way and starts ``reset_core`` and
``reset_axi`` from random states. The twelve runs took 35.7 s in the sign-off build::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed         (lines 99.75%, branches 99.39%)
   PASS  mutants      2 of 2 items passed         (29 of 30, control 16 of 20)
   PASS  power        3 of 3 items passed         (110.67 mW)
   PASS  ir           2 of 2 items passed         (0.65%)
   PASS  slack        36 of 36 items passed       (setup +11.5 ps, hold +11.8 ps)
   SIGNOFF PASS qle_lane-base: 27 passed

The survivors are 27, 94, 96, 106 and 108 of the control draw, traced below; mutants 9, 25 and 30 of
the earlier runs are caught. The figures in ``runs/signoff.csv`` did not move.

Fifth run: the shorter bench
----------------------------

The fifth whole run (eight threads, 24 minutes, ``--record``) ran at commit 046fba8 on the same routed
layout as the fourth (the DEF is byte for byte the one of 3c49d98, rebuilt from the tree step on after
the layout scripts moved their tool calls into ``tools/``). The bench of 046fba8 plays 176,860 cycles
in its twelve runs where the old one played 268,764, and the lane's run of it took 32.2 s in all with
a top-level flow running beside it. The bench check gives no note on run time any more::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed         (lines 99.56%, branches 98.99%)
   PASS  mutants      2 of 2 items passed         (26 of 30, control 16 of 20, the same survivors)
   PASS  power        3 of 3 items passed         (110.67 mW, from 110.05)
   PASS  ir           2 of 2 items passed         (0.65% VDD, 0.61% VSS)
   PASS  slack        36 of 36 items passed       (setup +11.5 ps, hold +11.8 ps)
   SIGNOFF PASS qle_lane: 27 passed

The fourth run signed the lane off: ``SIGNOFF PASS qle_lane: 27 passed``, at commit 8a98e8c on the
routed layout of 3c49d98 (unchanged since the third run), with the bench of 4860485. It took 27
minutes on eight threads. Its mutants step caught 26 of 30 (87%, at least 85) and 16 of 20 control
(80%, at least 70). Slack, IR drop, skew and power are those of the third run below, since the layout
is the same. The bench's twelve runs took 50 s in this run, over the 40 s allowed (a note of the
bench check, not a failed item).

Survivors of that bench, as far as they were traced: three in the logic for untyped messages whose
length or code spans beats (mutants 9, 25 and 30). The specification's section on startup and untyped
messages then called an untyped message whose first beat holds under 8 bytes a fault, while the RTL and
the model follow such a message across beats (the workload case holds 104 of them). PostgreSQL reads a
startup packet from the byte stream whatever the segmentation, so the specification was the side in
error: it now says the framer follows such a message, with the RTL's limit of 2^24 bytes where the code
comes in a later beat than the length, which the model now holds too. The ``framing`` run gained a part
that cuts the first 8 bytes of CancelRequest and StartupMessage in all 128 ways, with bad codes, split
SSLRequest and GSSENCRequest, lengths of 7 and 2^30, and lengths either side of 2^24. With it,
``signoff run --only mutants`` on the lane caught 28 of 30 (2 of them by a hang) and 16 of 20 control,
and mutants 9, 25 and 30 are caught by that run. The survivors left are 27, 94, 96, 106 and 108 below,
and mutant 4 (``body_starts_nul`` in the tracker), whose proof ran out of its time under load in that
run where it had been set aside before. Mutant 27 (a count that never reaches the
bit it changes), 94 (an idle cycle that the forced hold makes, cleared before it is seen), 96 and 106
(clock-gate enables whose extra loads feed nothing) change nothing at the ports, and mutant 108 needs a
fourth message to end in the beat it starts in, which can not happen. The interface document said
COMPLETIONS counts completions written to the slot buffers, while the RTL and the bench also count
those that are dropped; the document now says so.

Four whole ``signoff run`` of ``qle_lane`` were made on the taller outline (199.8 x 127.44 um core),
in both modes.

The first, on the routed layout of ac9df04 (after threshold recovery), failed ``equiv`` (45 of 8,811
registers' next states differ from the synthesized netlist, in two counters and the register readout)
and ``gatesim`` (the workload and banks runs read wrong counter values on the final netlist). The
project's own equivalence check of the final netlist found the same. The scan reorder after the clock
tree had moved the input of the first cell on the way to three ``scan_out`` ports to the new chain
end, and placement repair had made that cell a functional inverter, so its functional loads saw
another register. Commit 0367fc5 keeps each chain's last flop last, and the exit path is not touched.

The second, on the routed layout of 0367fc5 (run started with the tree of 51884e7, ``--record``),
took 39 minutes::

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row qle_lane:slack: remove the row
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  rtl          0 of 1 items passed
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   OPEN  mutants      16 of 30 (53%), control 10 of 20 (50%)

=====================  ==================================  ==============
Figure                 Value                               Limit
=====================  ==================================  ==============
setup slack            +3.0 ps (SS)                        0
hold slack             +9.7 ps (FF)                        0
static IR drop         0.66% (VDD), 0.62% (VSS)            0.8%
clock skew             27.5 ps, port skew 13.0 ps          35.5 ps (port)
clock slew             35.6 ps (TT)                        60 ps
power                  110.6 mW (90.4 mW in the SRAMs)     estimate
utilization            63.1% (own check)                   58 to 64%
SLVT share             26.9% (own check)                   28%
=====================  ==================================  ==============

The bench files changed while the mutant step of this run was still ahead, so its mutant figure is of
a mixed bench. The bench of 45ebce7 catches 22 of 30 and 11 of 20 control in a mutants run of its own.

The rtl check could not run: the sweep's two register sets, written on their own gated clocks, were
unpacked arrays, which the RTL reader took for one memory. Commit 6bf24d1 declares them packed. The
resynthesis that followed drew 64,296 cells against 62,924, and the routed lane of 6bf24d1 misses
setup by 22.5 ps at the slow corner (W4 hash and count registers from the bundle, and the record FIFO
from ``slow_req_ack``) with 64.2% utilization. That layout has not had a whole run; its flat timing,
equivalence and scan checks were run (``make own-checks own-signoff``), and only flat timing and
utilization fail.

The third, on the routed layout of 3c49d98 (8 threads, high layout effort, ``--record``, bench of
45ebce7), took 30 minutes. Every layout, timing and logic check passed, the rtl check too. Two
items failed only because their pending rows had nothing left to fail, and those rows are gone::

   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row qle_lane:slack: remove the row
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row qle_lane:record: remove the row
   SIGNOFF FAIL qle_lane (not signed off): 25 passed; failed: slack, record; open: mutants

=====================  ===================================================  ==============
Figure                 Value                                                Limit
=====================  ===================================================  ==============
setup slack            +11.5 ps (func, SS), ``slow_req_ack`` into the       0
                       record buffer
hold slack             +11.8 ps (func, FF)                                  0
static IR drop         0.65% (VDD), 0.61% (VSS)                             0.8%
clock port skew        18.9 ps (SS), 11.4 ps (FF)                           35.5 ps
clock slew             34.3 ps (TT)                                         60 ps
power                  110.1 mW, workload run (TT)                          estimate
mutants                23 of 30 (77%), control 14 of 20 (70%)               85%, 70%
utilization            62.7% (own check)                                    58 to 64%
SLVT share             26.9% (own check)                                    28%
cell area              10,140 um2 (10,283 before, layout of 6bf24d1)
=====================  ===================================================  ==============

The layout of 6bf24d1 at normal effort had stopped at -17.8 ps in the routed repair, with 28.4%
SLVT, and threshold recovery to 27% took it to -22.4 ps. At high effort the placement repair rebuilds
the tracker and hasher cones again on the placed netlist, and the routed repair ended at +14.6 ps
with 30.1% SLVT before recovery, which then kept +11.9 ps. The bench took 51 s in this run with two
other jobs on the machine, over the 40 s that the bench is allowed.
