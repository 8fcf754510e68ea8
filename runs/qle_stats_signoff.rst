Statistics partition, whole sign-off runs
=========================================

Fourth run: the revision variable and the longer framing run
------------------------------------------------------------

The fourth whole run (eight threads, 20 minutes, ``--record``) ran at commit 89eee19, named
``qle_stats-base`` for the revision variable, on the same routed layout and with the bench that cuts
untyped headers at every byte and starts each reset from a random state. The twelve runs took 33.4 s::

   PASS  coverage     3 of 3 items passed         (lines 100%, branches 100%)
   PASS  mutants      2 of 2 items passed         (28 of 30, control 18 of 20)
   PASS  power        3 of 3 items passed         (160.28 mW)
   PASS  ir           2 of 2 items passed         (0.50% VDD and VSS)
   PASS  slack        36 of 36 items passed       (setup +29.3 ps, hold +8.2 ps)
   SIGNOFF PASS qle_stats-base: 27 passed

The figures in ``runs/signoff.csv`` did not move.

Third run: the shorter bench
----------------------------

The third whole run (eight threads, 18 minutes, ``--record``) ran at commit 046fba8 and its bench,
on the routed layout that the flow of 3c49d98 makes (its DEF is unchanged byte for byte). The
bench's twelve runs took 32.9 s in this run, with a top-level flow beside it::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed         (lines 100%, branches 100%)
   PASS  mutants      2 of 2 items passed         (28 of 30, control 18 of 20)
   PASS  power        3 of 3 items passed         (160.28 mW)
   PASS  ir           2 of 2 items passed         (0.50% VDD and VSS)
   PASS  slack        36 of 36 items passed       (setup +29.3 ps, hold +8.2 ps)
   SIGNOFF PASS qle_stats: 27 passed

Second run: signed off
----------------------

The second whole ``signoff run`` of ``qle_stats`` (both modes, ``--record``, six threads) ran at
commit 1196f72 on the routed layout that the flow of 0367fc5 makes at six threads, which the flow of
3c49d98 repeats. It read the bench of 45ebce7 and took 31 minutes. Every check passed:
``SIGNOFF PASS qle_stats: 27 passed``. The figures in ``runs/signoff.csv`` are this run's.

Excerpt of the report::

   PASS  lvs          7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  crossings    2 of 2 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 528 s
   PASS  slack        36 of 36 items passed, 534 s
   PASS  rtl          6 of 6 items passed, 544 s
   PASS  routing      6 of 6 items passed, 942 s
   PASS  coverage     3 of 3 items passed, 945 s
   PASS  bench        15 of 15 items passed, 1278 s
   PASS  clocks       10 of 10 items passed, 1317 s
   PASS  power        3 of 3 items passed, 1487 s
   PASS  drc          3 of 3 items passed, 1595 s
   PASS  ir           2 of 2 items passed, 1597 s
   PASS  gatesim      24 of 24 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1809 s
   SIGNOFF PASS qle_stats: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ================================================  =================
Figure                 Value                                             Limit
=====================  ================================================  =================
setup slack            +29.3 ps (func, SS), reg_req_val into the link    0
hold slack             +8.2 ps (func and shift, FF)                      0
static IR drop         0.50% (VDD), 0.50% (VSS)                          0.8%
clock port skew        9.5 ps (SS), 11.1 ps (FF)                         35.5 ps
clock slew             46.5 ps (TT)                                      60 ps
power                  160.2 mW, workload run (TT)                       estimate
mutants                28 of 30 (93%), control 18 of 20 (90%)            85%, 70%
cells (synthesized)    41,317                                            1.5 x plan
cell area              9,053 um2 in a 20,715 um2 core
=====================  ================================================  =================

First run
---------

The first whole ``signoff run`` of ``qle_stats`` (both modes, with ``--record``) ran on the routed
layout of commit c98f9a8 (the statistics RTL, constraints and flow are those of 682f064). It took 45
minutes on four threads. Every layout, timing and logic check passed. Two checks failed: ``mutants``,
because the bench catches 24 of 30 mutants (80%, against 85%) and 15 of 20 control mutants (75%), and
``record``, only because its pending row had nothing left to fail once this run wrote
``runs/signoff.csv``. ``runs/signoff.csv`` is written by the sign-off command's ``--record`` option and
is not edited by hand.

Excerpt of the report::

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL qle_stats (not signed off): 26 passed; failed: mutants, record

=====================  ===============================  =================
Figure                 Value                            Limit
=====================  ===============================  =================
setup slack            +28.4 ps                         0
hold slack             +8.2 ps                          0
static IR drop         0.50% (VDD), 0.50% (VSS)         0.8%
clock port skew        11.8 ps (SS)                     35.5 ps
clock slew             44.0 ps (TT)                     60 ps
power                  160.4 mW, workload run           estimate
cells (synthesized)    41,317                           1.5 x plan
cell area              9,062 um2 in a 20,715 um2 core
=====================  ===============================  =================

The DRC deck ran on 51 of the die's 252 windows, as the command chooses, and the SRAM regfiles are
black boxes taken as their LEF pins in LVS and DRC. Power and IR drop rest on the regfiles'
typical-only views and are estimates. The six surviving mutants (a fingerprint table bit, a lookup clock
gate enable, a regfile address bit, the table's allocate term, a bank's reset of its readout flag) are
listed in the run's ``mutants.csv`` and need stronger bench checks.
